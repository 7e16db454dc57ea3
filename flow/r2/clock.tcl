source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/r2/settings.tcl
read_corners
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# sample domain tap
# In the test modes the sample capture flops take clk_core through group 0's tree and the sample mux,
# and the tree builder balances them against the whole core. The delay chains of the sample inputs must
# cover that latency at the fast corner, and they cost about three times as much at the slow corner,
# where they come out of the functional setup against clk_smp. The mux is therefore moved up group 0's
# tree, to a node of the same polarity, until the capture flops lead the core by the set lead.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc single_pin {net direction} {
  foreach iterm [$net getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return NULL
}

test_view
set capture_pins {}
set core_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[string match $sample_capture_pattern $name]} {
    lappend capture_pins $pin
    continue
  }
  if {[lsearch -exact [lmap pattern $sample_region_patterns {string match $pattern $name}] 1] < 0} {
    lappend core_pins $pin
  }
}
set core_arrival [mean_arrival $core_pins]
set excess [expr {[mean_arrival $capture_pins] - $core_arrival + $sample_clock_lead}]
puts [format "clock: %d sample capture flops at %.3f ns, %d core sinks at %.3f ns" [llength $capture_pins] \
  [mean_arrival $capture_pins] [llength $core_pins] $core_arrival]

set mux_pin [[$block findInst $sample_mux_instance] findITerm $sample_mux_core_pin]
set leaf_net [$mux_pin getNet]
set mux_arrival [get_property [get_pins $sample_mux_instance/$sample_mux_core_pin] arrival_max_rise]
set net $leaf_net
set inversions 0
set tap {}
set gain 0.0
while {$excess > 0} {
  set driver [[single_pin $net output] getInst]
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    break
  }
  if {[string match sg13g2_inv_* $master]} {
    incr inversions
  }
  set net [[$driver findITerm A] getNet]
  set step [expr {$mux_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  if {$inversions % 2 == 0 && abs($step - $excess) < abs($gain - $excess)} {
    set tap $net
    set gain $step
  }
  if {$step >= $excess} {
    break
  }
}

if {$tap ne ""} {
  $mux_pin disconnect
  $mux_pin connect $tap
  # the buffers that fed the mux alone go
  set net $leaf_net
  while {[single_pin $net input] eq "NULL"} {
    set driver [[single_pin $net output] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  estimate_parasitics -placement
  puts [format "clock: sample mux on %s, %.3f ns earlier; capture flops at %.3f ns, core sinks at %.3f ns" \
    [$tap getName] $gain [mean_arrival $capture_pins] [mean_arrival $core_pins]]
}

read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/4_cts_skew_before_repair.rpt

# delay chains behind the tester pads
# In the test modes these ports reach the flops about one tree insertion delay before the clock does.
# a chain of delay cells right behind each pad, grown one cell a round until both corners meet the hold
# margin, adds that delay once per port instead of on every branch of the reset and scan enable trees
test_view
report_clock_latency -digits 3
report_corners 4_cts_test_before
grow_port_delays 4_cts $port_hold_margins 1

report_corners 4_cts_test

# functional repair
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin

repair_test_hold $hold_margin
estimate_parasitics -placement

# test mode and scan enable trees
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $test_slew_margin -cap_margin $test_cap_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# sample chain balance
# The chains were grown on delay cells stacked at the pads, before legalization spread them and before
# the functional repair buffered the long wires to the capture flops, and they ended with test-mode hold
# slack from 0.01 ns to 0.35 ns. Each cell costs about three times its fast delay in functional setup at
# the slow corner. A chain is therefore lengthened or shortened by a cell a round, with the cells
# legalized between rounds, until its hold lies within one short cell above the target.
proc sample_chain {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set net [[$pad findITerm p2c] getNet]
  set cells {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ni [list $::port_delay_short $::port_delay_long]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm X] getNet]
  }
  return [list $pad $cells]
}

proc cell_delay {inst} {
  return [expr {[get_property [get_pins [$inst getName]/X] arrival_min_rise] - \
    [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
}

set short_master [[ord::get_db] findMaster $port_delay_short]
set sample_ports [lsort -dictionary [lmap port [get_ports $sample_chain_ports] {get_full_name $port}]]
for {set round 1} {$round <= $port_delay_limit} {incr round} {
  set setup [dict create]
  foreach port $sample_ports {
    dict set setup $port [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max \
      -scene slow] 0] slack]
  }
  test_view
  set changes 0
  foreach port $sample_ports {
    set hold [expr {min([port_hold_slack [get_ports $port] slow], [port_hold_slack [get_ports $port] fast])}]
    lassign [sample_chain $port] pad cells
    set long {}
    set short {}
    foreach inst $cells {
      if {[[$inst getMaster] getName] eq $port_delay_long} {
        set long $inst
      } else {
        set short $inst
      }
    }
    if {$hold < $sample_hold_target} {
      set master $port_delay_short
      if {$sample_hold_target - $hold > [dict get $port_delay_step fast] / 2} {
        set master $port_delay_long
      }
      set box [[$pad findITerm p2c] getBBox]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
      set_dont_touch [insert_buffer -buffer_cell $master -net [[[$pad findITerm p2c] getNet] getName] \
        -location [list $x $y] -buffer_name port_delay -net_name port_delay]
      puts [format "clock: %s hold %.3f ns, setup %.3f ns, %s added" $port $hold [dict get $setup $port] $master]
      incr changes
    } elseif {$long ne "" && $hold - [cell_delay $long] * 2 / 3 >= $sample_hold_target} {
      $long setDoNotTouch 0
      $long swapMaster $short_master
      $long setDoNotTouch 1
      puts [format "clock: %s hold %.3f ns, setup %.3f ns, %s made short" $port $hold [dict get $setup $port] \
        [$long getName]]
      incr changes
    } elseif {$short ne "" && $hold - [cell_delay $short] >= $sample_hold_target} {
      set input_net [[$short findITerm A] getNet]
      set output_net [[$short findITerm X] getNet]
      $short setDoNotTouch 0
      foreach iterm [$output_net getITerms] {
        set load [$iterm getInst]
        if {$load ne $short} {
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $input_net
          $load setDoNotTouch $kept
        }
      }
      odb::dbInst_destroy $short
      odb::dbNet_destroy $output_net
      puts [format "clock: %s hold %.3f ns, setup %.3f ns, a short cell taken out" $port $hold [dict get $setup $port]]
      incr changes
    }
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$changes == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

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
