source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set mode [env_or CLOCK_MODE func]
set corner [env_or CLOCK_CORNER slow]
set layout [env_or CLOCK_LAYOUT $results_dir/6_final.odb]
set report_file [env_or CLOCK_REPORT $reports_dir/clock_${mode}_${corner}.rpt]

# one mode and one corner a session, as sign-off times them
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
  error "clock report: unknown corner $corner"
}
lassign [dict get $corner_libraries $corner] cell_corner pad_corner sram_corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner.lib
foreach size $sram_sizes {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
read_db $layout

# the constraints of the mode, with any clock slew limit noted on the way
# a clock-path limit where the constraints give one, else the design's own
set clock_slew_limit Inf
set design_slew_limit Inf
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
  if {"-clock_path" in $args} {
    set ::clock_slew_limit [expr {min($::clock_slew_limit, [lindex $values 0])}]
  } else {
    set ::design_slew_limit [expr {min($::design_slew_limit, [lindex $values 0])}]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/tofino_$mode.sdc
if {$clock_slew_limit == Inf} {
  set clock_slew_limit $design_slew_limit
}
if {$clock_slew_limit == Inf} {
  error "clock report: the constraints of mode $mode set no slew limit"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [env_or CLOCK_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  set wires "wires from $spef"
} elseif {$routed && ![catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  # the timer counts coupling capacitance only as sign-off reads it, from a SPEF whose capacitance is
  # scaled for the corner, so the extracted wires take that way too
  set spef $reports_dir/clock_${mode}_${corner}.spef
  write_spef $spef
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  exec sed -i -E "1,40s/^\\*C_UNIT +1 +(\[A-Z\]+)\$/*C_UNIT $scale \\1/" $spef
  read_spef $spef
  file delete $spef
  set wires "extracted wires, capacitance scaled by $scale"
} elseif {$routed} {
  error "clock report: extraction of the routed layout failed: $message"
} else {
  estimate_parasitics -placement
  set wires "wires estimated on the placement"
}

set group_gates {}
foreach inst [$block getInsts] {
  if {[string match $stagger_gate_pattern [$inst getName]] && [[$inst getMaster] getName] eq $group_gate_master} {
    lappend group_gates [$inst getName]
  }
}
set group_gates [lsort -dictionary $group_gates]
if {[llength $group_gates] != 4} {
  error "clock report: [llength $group_gates] stagger group gates, not 4"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a cell in the clock network passes the clock from one of its inputs: the
# clock pin of a gate, the input of a buffer or inverter, or the input of a
# mux that carries the clock of its output in this mode
proc clock_input {inst output_clocks} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    set clocks [lsort [lmap clock [get_property [get_pins [pin_name $iterm]] clocks] {get_name $clock}]]
    if {[llength $clocks] > 0 && $clocks eq $output_clocks} {
      return $iterm
    }
  }
  return NULL
}

# stagger group of a clock pin, and every clock-tree pin on the way to it
proc trace_back {sink} {
  set group ""
  set pins {}
  set net [$sink getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      break
    }
    set index [lsearch $::group_gates [$inst getName]]
    if {$index >= 0 && $group eq ""} {
      set group $index
    }
    lappend pins [pin_name $driver]
    set output_clocks [lsort [lmap clock [get_property [get_pins [pin_name $driver]] clocks] {get_name $clock}]]
    set input [clock_input $inst $output_clocks]
    if {$input eq "NULL"} {
      break
    }
    lappend pins [pin_name $input]
    set net [$input getNet]
  }
  return [list $group $pins]
}

# register and macro clock pins
set sinks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend sinks $iterm
    }
  }
}

set tree_pins {}
array set late {}
array set early {}
foreach sink $sinks {
  set pin [get_pins [pin_name $sink]]
  lassign [trace_back $sink] group pins
  lappend tree_pins {*}$pins [pin_name $sink]
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  if {$late_arrival eq "" || $early_arrival eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    lappend late(clock:[get_name $clock]) [list $late_arrival [pin_name $sink]]
    lappend early(clock:[get_name $clock]) [list $early_arrival [pin_name $sink]]
  }
  if {$group ne ""} {
    lappend late(group:$group) [list $late_arrival [pin_name $sink]]
    lappend early(group:$group) [list $early_arrival [pin_name $sink]]
  }
}

set failures {}
set lines {}
proc note {line} {
  lappend ::lines $line
  puts $line
}
proc fail {message} {
  lappend ::failures $message
  note "FAIL $message"
}

note "clock report of $layout, mode $mode, $corner corner, $wires"
note [format "%-14s %6s %8s %8s %8s %8s %6s  %s  %s" set sinks late_min late_max early_min early_max skew earliest latest]

# skew within each clock and each stagger group, as the larger spread of the
# late and the early arrivals at the rising edge
set skew_limit 0.6
foreach key [lsort -dictionary [array names late]] {
  set late_sorted [lsort -real -index 0 $late($key)]
  set early_sorted [lsort -real -index 0 $early($key)]
  set late_skew [expr {[lindex $late_sorted end 0] - [lindex $late_sorted 0 0]}]
  set early_skew [expr {[lindex $early_sorted end 0] - [lindex $early_sorted 0 0]}]
  set skew [expr {max($late_skew, $early_skew)}]
  note [format "%-14s %6d %8.3f %8.3f %8.3f %8.3f %6.3f  %s  %s" $key [llength $late_sorted] \
    [lindex $late_sorted 0 0] [lindex $late_sorted end 0] [lindex $early_sorted 0 0] [lindex $early_sorted end 0] $skew \
    [lindex $late_sorted 0 1] [lindex $late_sorted end 1]]
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns over %.1f ns, from %s to %s" $key $skew $skew_limit \
      [lindex $late_sorted 0 1] [lindex $late_sorted end 1]]
  }
}

# in shift each group takes the core clock edge after the one before it
if {$mode eq "shift"} {
  set separation_limit 2.5
  set period [get_property [get_clocks clk_core] period]
  for {set group 0} {$group < 4} {incr group} {
    set next [expr {($group + 1) % 4}]
    if {![info exists late(group:$group)] || ![info exists early(group:$next)]} {
      fail "stagger group $group or $next has no registers"
      continue
    }
    set last [lindex [lsort -real -index 0 $late(group:$group)] end]
    set first [lindex [lsort -real -index 0 $early(group:$next)] 0]
    set separation [expr {$period + [lindex $first 0] - [lindex $last 0]}]
    note [format "separation group %d to %d: %.3f ns (%s to %s)" $group $next $separation [lindex $last 1] [lindex $first 1]]
    if {$separation < $separation_limit} {
      fail [format "shift edges of groups %d and %d are %.3f ns apart, under %.1f ns" $group $next $separation $separation_limit]
    }
  }
}

# slew at every pin of the tree
set worst_slew 0.0
set worst_pin ""
foreach name [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $clock_slew_limit} {
    fail [format "clock slew %.3f ns at %s over the limit of %.3f ns" $slew $name $clock_slew_limit]
  }
}
note [format "clock slew: %d tree pins, worst %.3f ns at %s, limit %s" [llength [lsort -unique $tree_pins]] \
  $worst_slew $worst_pin "$clock_slew_limit ns"]

set output [open $report_file w]
puts $output [join $lines \n]
close $output
if {[llength $failures] > 0} {
  error "clock report: [llength $failures] limits missed in mode $mode at the $corner corner, see $report_file"
}
puts "clock report: mode $mode at the $corner corner meets its limits"
