source [file join [file dirname [info script]] setup.tcl]
read_corners
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Shift and capture time the tester ports against clk_core at its pin. This view puts the functional
# constraints into that state, so hold and removal on the ports read as the test modes give them.
proc test_view {} {
  set_case_analysis 1 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports $::tester_reset_ports]
  set_input_delay -clock clk_core -min 0.0 [get_ports $::tester_hold_ports]
}

proc port_hold_slack {port corner} {
  set paths [find_timing_paths -from $port -path_delay min -scene $corner]
  if {[llength $paths] == 0} {
    return Inf
  }
  return [get_property [lindex $paths 0] slack]
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew -no_gate_clones
report_cts -out_file $reports_dir/4_cts_tree.rpt

# the port budgets of the constraints follow the tree once it is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/4_cts_skew_before_repair.rpt

# delay chains behind the tester pads
# In the test modes these ports reach the flops about one tree insertion delay before the clock does.
# A chain of delay cells right behind each pad, grown one cell a round until both corners meet the hold
# margin, adds that delay once per port instead of on every branch of the reset and scan enable trees.
test_view
report_clock_latency -digits 3
report_corners 4_cts_test_before
set chains [dict create]
foreach port [get_ports $tester_hold_ports] {
  set name [get_full_name $port]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set box [[$pad findITerm p2c] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  foreach {pattern margin} $port_hold_margins {
    if {[string match $pattern $name]} {
      break
    }
  }
  dict set chains $name [dict create pad $pad location [list $x $y] margin $margin cells {}]
}
set delay_cells {}
for {set round 1} {$round <= $port_delay_limit} {incr round} {
  set short [dict create]
  dict for {name chain} $chains {
    set master {}
    foreach corner {slow fast} {
      set missing [expr {[dict get $chain margin] - [port_hold_slack [get_ports $name] $corner]}]
      if {$missing > [dict get $port_delay_step $corner]} {
        set master $port_delay_long
      } elseif {$missing > 0.0 && $master eq {}} {
        set master $port_delay_short
      }
    }
    if {$master ne {}} {
      dict set short $name $master
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  dict for {name master} $short {
    set pad [dict get $chains $name pad]
    set net [[$pad findITerm p2c] getNet]
    set cell [insert_buffer -buffer_cell $master -net [$net getName] \
      -location [dict get $chains $name location] -buffer_name port_delay -net_name port_delay]
    lappend delay_cells $cell
    dict with chains $name {
      lappend cells $cell
    }
  }
  estimate_parasitics -placement
}
set_dont_touch $delay_cells
dict for {name chain} $chains {
  puts [format "4_cts: %s gets %d delay cells, hold %.3f ns slow, %.3f ns fast" $name [llength [dict get $chain cells]] \
    [port_hold_slack [get_ports $name] slow] [port_hold_slack [get_ports $name] fast]]
}
puts "4_cts: [llength $delay_cells] delay cells on [dict size $chains] tester ports"

report_corners 4_cts_test

# functional repair
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin

# test mode and scan enable trees
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $test_slew_margin -cap_margin $test_cap_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose -report_file_name $reports_dir/4_cts_check.rpt
write_stage 4_cts

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/4_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/4_cts_hold.rpt
report_corners 4_cts
report_checks -from [get_ports {smp_*}] -path_delay max -digits 3 > $reports_dir/4_cts_sample_setup.rpt
report_design_area

# the test view once more, after the functional repair
test_view
report_corners 4_cts_test_after
