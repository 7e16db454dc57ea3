source [file join [file dirname [info script]] .. eco.tcl]
source $flow_dir/r2/settings.tcl
source $flow_dir/r2/pool.tcl

# A second round of repair on the extracted wires, to margins above the sign-off goals, while the
# obstructions over the pool still stand. The flow's own repair stops once setup is above 0.05 ns, and
# its hold margin of 0.1 ns left the SRAM inputs at 0.09 ns once extracted, against the goals of
# 0.066 ns and 0.103 ns in every mode.
proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
  }
  return $slacks
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
lassign [worst_slacks] setup_slow hold_slow setup_fast hold_fast
test_view
lassign [worst_slacks] test_setup_slow test_hold_slow test_setup_fast test_hold_fast
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set setup_short [expr {min($setup_slow, $setup_fast) < $release_setup_margin}]
set hold_short [expr {min($hold_slow, $hold_fast, $test_hold_slow, $test_hold_fast) < $release_hold_margin}]

# spare flop clock trim
# The tree builder balances the pool's flops with their group on estimated wires. A branch to a cluster
# that lies far from every other flop runs round the macros, and on the extracted wires of run r31 it
# came 0.18 ns after the group's latest design flop, which set the clock report's skew. Such a flop
# gives up buffers of the branch that feeds spare flops alone, the one nearest the flop first, until it
# arrives no later than the group's design flops.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_root {net} {
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set latest [dict create]
set late_spares {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$clock_pin getNet]]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend late_spares [list $inst $root]
  } elseif {![dict exists $latest $root] || [pin_arrival $inst CLK] > [dict get $latest $root]} {
    dict set latest $root [pin_arrival $inst CLK]
  }
}
set spare_trims {}
foreach entry $late_spares {
  lassign $entry inst root
  if {![dict exists $latest $root]} {
    continue
  }
  set excess [expr {[pin_arrival $inst CLK] - [dict get $latest $root]}]
  set net [[$inst findITerm CLK] getNet]
  while {$excess > 0} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match ${spare_prefix}* [[$iterm getInst] getName]] && \
          [lsearch -exact $spare_trims [$iterm getInst]] < 0} {
        set own 0
      }
    }
    if {!$own} {
      break
    }
    set delay [expr {[pin_arrival $driver X] - [pin_arrival $driver A]}]
    if {[lsearch -exact $spare_trims $driver] < 0} {
      lappend spare_trims $driver
      puts [format "eco: %s %.3f ns late, %s (%.3f ns) taken out of its branch" [$inst getName] $excess \
        [$driver getName] $delay]
    }
    set excess [expr {$excess - $delay}]
    set net [[$driver findITerm A] getNet]
  }
}

if {$setup_short || $hold_short || [llength $spare_trims] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach driver $spare_trims {
    set input_net [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $kept
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output_net
  }
  puts "eco: [llength $spare_trims] clock buffers taken out of branches to spare flops"
  if {$setup_short} {
    repair_timing -setup -setup_margin $release_setup_margin
  }
  repair_timing -hold -hold_margin $release_hold_margin
  repair_test_hold $release_hold_margin
  # hold cells drive SRAM inputs too, whose slew limit is 0.595 ns, and the sign-off found two over it
  repair_design -slew_margin $test_slew_margin -cap_margin $test_cap_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/5_eco_margin_drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer
  if {[file size $reports_dir/5_eco_margin_drc.rpt] > 0} {
    error "eco: detailed routing after the second repair left violations, see $reports_dir/5_eco_margin_drc.rpt"
  }
  filler_placement $fill_cells
  global_connect
  write_stage 5_eco
  read_extracted_corners 5_eco
  report_corners 5_eco_margin
  test_view
  report_corners 5_eco_margin_test
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# The pool's tie nets are routed last. The obstructions over the spare pins go, and every other routed
# net is held while the router runs: its wire is detached and its shapes stand in as special wires.
set spares {}
set spare_boxes {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spares $inst
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tie_nets [dict create]
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} {
    dict set tie_nets [$net getName] $net
  }
}

# the spare inputs join their tie nets as the plan gives them, with dont_touch lifted meanwhile, since
# the database refuses a connection to a dont_touch cell
foreach inst $spares {
  $inst setDoNotTouch 0
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 0
}
set plan [open [env_or POOL_PLAN $results_dir/pool_plan.tsv]]
set tied 0
while {[gets $plan line] >= 0} {
  lassign [split $line \t] kind name pin net_name
  if {$kind ne "pin" || ![dict exists $tie_nets $net_name]} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm isInputSignal]} {
    $iterm connect [dict get $tie_nets $net_name]
    incr tied
  }
}
close $plan

# an obstruction of the pool lies over a pin of a spare, so its middle lies inside that spare
proc over_spare {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach spare $::spare_boxes {
    lassign $spare x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getDX] < 20 * $dbu && [$box getDY] < 10 * $dbu && [over_spare $box]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pool: $removed obstructions over spare pins removed, $tied spare inputs on [dict size $tie_nets] tie nets to route"

foreach inst $spares {
  $inst setDoNotTouch 1
}

# The tie nets route from Metal3 up, so that Metal1 and Metal2 carry them only in the via stacks on
# their own pins, and no tie wire runs over a pin of another spare. Routed together, stacks on nearby
# pins of one cluster can meet a cut spacing that the router leaves, so a net that a violation names is
# routed again alone, and only from Metal2 where that fails too. A held net that a violation names is
# let go and routed again alone, within its own layers. The spare check then tests every pin.
proc route_nets {nets bottom} {
  set block [ord::get_db_block]
  set drc $::reports_dir/5_eco_pool_drc.rpt
  set_routing_layers -signal $bottom-$::route_max_layer
  global_route
  set held [dict create]
  set parked {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $name in $nets} {
      continue
    }
    if {$wire eq "NULL"} {
      $net setSpecial
      lappend parked $net
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held $name $wire
  }
  puts "pool: [llength $nets] nets routed from $bottom, [dict size $held] held"
  file delete $drc
  set failed [catch {detailed_route -output_drc $drc -bottom_routing_layer $bottom \
    -top_routing_layer $::route_max_layer} message]
  set named [dict create]
  if {!$failed && [file exists $drc]} {
    set report [open $drc]
    while {[gets $report line] >= 0} {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach token [split [string trim $sources]] {
          if {[regexp {^net:(.+)$} $token -> name]} {
            dict set named $name 1
          }
        }
      }
    }
    close $report
  }
  dict for {name wire} $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  foreach net $parked {
    $net clearSpecial
  }
  set_routing_layers -signal $::route_min_layer-$::route_max_layer
  if {$failed} {
    error "pool: the router stopped: $message"
  }
  if {[dict size $named] == 0 && [file exists $drc] && [file size $drc] > 0} {
    error "pool: the router left violations on no net, see $drc"
  }
  return [dict keys $named]
}

proc unroute {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

remove_fillers
set named [route_nets [dict keys $tie_nets] $pool_min_layer]
set let_go {}
foreach name $named {
  if {![dict exists $tie_nets $name]} {
    lappend let_go $name
  }
}
unroute $named
foreach name $named {
  set layers [expr {[dict exists $tie_nets $name] ? [list $pool_min_layer $route_min_layer] : [list $route_min_layer]}]
  foreach bottom $layers {
    if {[llength [route_nets [list $name] $bottom]] == 0} {
      break
    }
    unroute [list $name]
    if {$bottom eq [lindex $layers end]} {
      error "pool: $name keeps a violation when routed alone, see $reports_dir/5_eco_pool_drc.rpt"
    }
  }
}

set unrouted {}
dict for {name net} $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
  $net setDoNotTouch 1
}
if {[llength $unrouted] > 0} {
  error "pool: [llength $unrouted] tie nets without a wire, first [lindex $unrouted 0]"
}
set antennas [check_antennas -report_file $reports_dir/5_eco_pool_antenna.rpt]
if {$antennas eq "" || $antennas > 0} {
  error "pool: antenna check gave '$antennas', see $reports_dir/5_eco_pool_antenna.rpt"
}

# tester reset ports on the extracted wires
# In the test modes a reset pin reaches the first stage of a clear_sync as data, not as a reset, and
# port_hold_slack sees only the first path group, the asynchronous one, so the clock stage never grew a
# delay chain for that path. Sign-off read it from rst_smp_n 0.057 ns below this estimate at the fast
# corner (run r37). A reset port short of the hold margin plus port_hold_gap on its worst path of any
# group gets one more delay cell behind its pad, and only that cell's two nets are routed, with every
# other net held.
proc port_hold_worst {port corner} {
  set worst Inf
  foreach path [find_timing_paths -from $port -path_delay min -scene $corner -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

read_extracted_corners 5_eco_ports
test_view
set earlier [dict create]
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] 1
}
foreach port $tester_reset_ports {
  set slack [port_hold_worst [get_ports $port] fast]
  if {$slack >= $release_hold_margin + $port_hold_gap} {
    continue
  }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set net [[$pad findITerm p2c] getNet]
  set box [[$pad findITerm p2c] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell $port_delay_short -net [$net getName] -location [list $x $y] \
    -buffer_name port_delay -net_name port_delay
  puts [format "eco: %s hold %.3f ns at fast, one %s behind its pad" $port $slack $port_delay_short]
}
set delay_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $earlier [$inst getName]]} {
    lappend delay_cells [$inst getName]
  }
}
if {[llength $delay_cells] > 0} {
  # every other cell is held firm while the new cells find legal sites, so that no routed cell moves
  set placed [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
    if {[$inst getName] ni $delay_cells} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $delay_cells && [dict get $placed $name] ne [$inst getLocation]} {
      error "eco: legalizing the port delay cells moved $name"
    }
  }
  set port_nets {}
  foreach name $delay_cells {
    set inst [$block findInst $name]
    lappend port_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
  }
  unroute $port_nets
  if {[llength [route_nets $port_nets $route_min_layer]] > 0} {
    error "eco: the port delay nets keep a violation, see $reports_dir/5_eco_pool_drc.rpt"
  }
  set_dont_touch $delay_cells
  set antennas [check_antennas -report_file $reports_dir/5_eco_ports_antenna.rpt]
  if {$antennas eq "" || $antennas > 0} {
    error "eco: antenna check gave '$antennas', see $reports_dir/5_eco_ports_antenna.rpt"
  }
  read_extracted_corners 5_eco_ports
}
foreach port $tester_reset_ports {
  puts [format "eco: %s hold %.3f ns at fast in the test modes" $port [port_hold_worst [get_ports $port] fast]]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
write_stage 5_eco
puts "pool: [dict size $tie_nets] tie nets routed, [llength $named] nets routed again alone, [llength $let_go] of them let go"

read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_extracted_corners 5_eco
report_corners 5_eco_pool
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_eco_hold.rpt
