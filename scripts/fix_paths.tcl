# worst setup and hold slack of the paths through the nets of a metal-only fix, on the sign-off's own
# database and parasitics of one corner, in one mode

set run [file normalize $::env(SIGNOFF_RUN)]
set corner $::env(FIX_CORNER)
set mode [expr {[info exists ::env(FIX_MODE)] ? $::env(FIX_MODE) : "func"}]
set prefix [expr {[info exists ::env(FIX_PREFIX)] ? $::env(FIX_PREFIX) : "upset_"}]
set script $run/timing/$mode/$corner/sta.tcl

source [file join [file dirname [info script]] .. flow setup.tcl]

# the sign-off's own list of libraries and parasitics for this corner, on its layout as DEF
set libs {}
set spef ""
foreach line [split [read [open $script]] \n] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> items]} {
    set libs [lmap item $items {string trim $item \"}]
  } elseif {[regexp {^set ::so::spef "(.*)"$} $line -> spef]} {
  }
}
if {$libs eq {} || $spef eq ""} {
  error "fix paths: cannot read the libraries or parasitics from $script"
}

foreach lib $libs {
  read_liberty $lib
}
read_physical_views
read_def $run/layout/final.def
read_spef $spef
set ::clock_tree_built 1
read_sdc $run/timing/$mode/$corner/effective.sdc

# FIX_NETS, where given, names the nets instead: the release nets that a planned fix joins, on the
# layout before it
if {[info exists ::env(FIX_NETS)]} {
  set nets {}
  foreach name $::env(FIX_NETS) {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      error "fix paths: no net named $name"
    }
    lappend nets $net
  }
  set prefix "named nets"
} else {
  set nets [get_nets -quiet ${prefix}*]
}
if {[llength $nets] == 0} {
  error "fix paths: no net named ${prefix}*"
}
foreach kind {max min} {
  set worst ""
  set worst_net ""
  foreach net $nets {
    set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "fix paths: [get_full_name $net] $kind no path"
    }
    foreach path $paths {
      set slack [get_property $path slack]
      puts [format "fix paths: %s %s %.3f" [get_full_name $net] $kind $slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_net [get_full_name $net]
      }
    }
  }
  puts [format "fix paths: %s %s %s worst %s slack %.3f ns through %s" $mode $corner $prefix \
    [expr {$kind eq "max" ? "setup" : "hold"}] $worst $worst_net]
  report_checks -through [get_nets $worst_net] -path_delay $kind -format full -digits 3
}
