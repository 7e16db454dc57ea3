# paths within a margin of the design's worst setup slack whose nets run beside a wire of a fix, on the
# sign-off's own database and parasitics of one corner: each such path's endpoint, slack and neighbour.
# With FIX_ENDPOINTS it reports the worst setup slack at the listed endpoints instead, on another run.

set run [file normalize $::env(SIGNOFF_RUN)]
set corner $::env(FIX_CORNER)
set mode [expr {[info exists ::env(FIX_MODE)] ? $::env(FIX_MODE) : "func"}]
set margin [expr {[info exists ::env(FIX_MARGIN)] ? $::env(FIX_MARGIN) : 0.2}]
set reach [expr {[info exists ::env(FIX_REACH)] ? $::env(FIX_REACH) : 1.0}]
set script $run/timing/$mode/$corner/sta.tcl

source [file join [file dirname [info script]] .. flow setup.tcl]

set libs {}
set spef ""
foreach line [split [read [open $script]] \n] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> items]} {
    set libs [lmap item $items {string trim $item \"}]
  } elseif {[regexp {^set ::so::spef "(.*)"$} $line -> spef]} {
  }
}
if {$libs eq {} || $spef eq ""} {
  error "fix neighbours: cannot read the libraries or parasitics from $script"
}
foreach lib $libs {
  read_liberty $lib
}
read_physical_views
read_def $run/layout/final.def
read_spef $spef
set ::clock_tree_built 1
read_sdc $run/timing/$mode/$corner/effective.sdc

# slack at given endpoints, for the run before the fix
if {[info exists ::env(FIX_ENDPOINTS)]} {
  foreach name [split [string trim [read [open $::env(FIX_ENDPOINTS)]]] \n] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      error "fix neighbours: no pin $name"
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      error "fix neighbours: no path to $name"
    }
    puts [format "fix neighbours: endpoint %s slack %.3f" $name [get_property [lindex $paths 0] slack]]
  }
  exit
}

# the fix's nets: those whose pins changed, from the stage's list
set block [ord::get_db_block]
set fix_nets {}
foreach line [split [read [open $::env(FIX_CHANGES)]] \n] {
  if {[regexp {^(\S+) (new|release net|tie net)} $line -> name]} {
    lappend fix_nets $name
  }
}
if {[llength $fix_nets] == 0} {
  error "fix neighbours: no net in $::env(FIX_CHANGES)"
}

# wire boxes by layer
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set units [[$block getTech] getDbUnitsPerMicron]
set reach_units [expr {round($reach * $units)}]
set fix_boxes {}
foreach name $fix_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix neighbours: no net $name in the layout"
  }
  foreach box [wire_boxes $net] {
    lappend fix_boxes [concat $name $box]
  }
}
puts "fix neighbours: [llength $fix_nets] nets of the fix with [llength $fix_boxes] wire segments"

# a neighbour runs on the same layer within the reach, beside the segment for some length
proc beside {boxes fix_boxes reach} {
  set found {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach fix $fix_boxes {
      lassign $fix name fix_layer fx0 fy0 fx1 fy1
      if {$layer ne $fix_layer} {
        continue
      }
      set gap_x [expr {max($fx0 - $x1, $x0 - $fx1)}]
      set gap_y [expr {max($fy0 - $y1, $y0 - $fy1)}]
      set run_x [expr {min($x1, $fx1) - max($x0, $fx0)}]
      set run_y [expr {min($y1, $fy1) - max($y0, $fy0)}]
      if {($gap_x <= $reach && $gap_x > 0 && $run_y > 0) || ($gap_y <= $reach && $gap_y > 0 && $run_x > 0)} {
        lappend found [list $name $layer [expr {max($run_x, $run_y)}]]
      }
    }
  }
  return $found
}

# setup paths into register data pins, as the sign-off's setup figure takes them; the asynchronous
# reset pins, which all_registers counts as data pins, are timed as recovery and left out
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
set worst [get_property [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
set limit [expr {$worst + $margin}]
set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
puts [format "fix neighbours: %s %s worst setup slack %.3f ns, %d endpoints within %.2f ns of it" $mode $corner \
  $worst [llength $paths] $margin]
set near 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  set neighbours {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsearch -exact $fix_nets $name] >= 0} {
      continue
    }
    foreach hit [beside [wire_boxes $net] $fix_boxes $reach_units] {
      lassign $hit fix_name layer length
      lappend neighbours [format "%s beside %s on %s for %.2f um" $name $fix_name $layer [expr {double($length) / $units}]]
    }
  }
  puts [format "fix neighbours: endpoint %s slack %.3f, %d nets beside a wire of the fix" $endpoint \
    [get_property $path slack] [llength [lsort -unique [lmap item $neighbours {lindex $item 0}]]]]
  if {[llength $neighbours]} {
    incr near
    foreach line [lsort -unique $neighbours] {
      puts "fix neighbours:   $line"
    }
  }
}
puts "fix neighbours: $near of [llength $paths] endpoints have a net beside a wire of the fix"
