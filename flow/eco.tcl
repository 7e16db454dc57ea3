source [file join [file dirname [info script]] setup.tcl]
read_corners
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics from the routed wires
global_route
define_process_corner -ext_model_index 0 X
read_extracted_corners 5_eco_before
report_corners 5_eco_before

# shift phase counter against the other core sinks
proc rise_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phase_pins {}
set core_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  if {[string match $phase_clock_pattern [$inst getName]]} {
    lappend phase_pins $clock_pin
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend core_arrivals [get_property $pin arrival_max_rise]
  }
}
set core_mean [expr {[::tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set phase_arrival [tcl::mathfunc::max {*}[lmap pin $phase_pins {rise_arrival $pin}]]
set excess [expr {$phase_arrival - $core_mean}]
puts [format "eco: shift phase clock at %.3f ns, mean of %d core sinks %.3f ns" $phase_arrival \
  [llength $core_arrivals] $core_mean]

# buffers that drive only the next buffer of the counter's chain go, from the root side, while the
# delay they add stays within the excess
set chain {}
set net [[lindex $phase_pins 0] getNet]
while {1} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set input_net [[$driver findITerm A] getNet]
  set loads [expr {[llength [$input_net getITerms]] - 1}]
  if {$loads != 1} {
    break
  }
  lappend chain $driver
  set net $input_net
}
set removed {}
set removed_delay 0.0
foreach buffer [lreverse [lrange $chain 1 end]] {
  set stage [expr {[rise_arrival [$buffer findITerm X]] - [rise_arrival [$buffer findITerm A]]}]
  if {$removed_delay + $stage > $excess + $phase_clock_tolerance / 2} {
    break
  }
  lappend removed $buffer
  set removed_delay [expr {$removed_delay + $stage}]
}
if {$excess > $phase_clock_tolerance} {
  puts [format "eco: %d of the %d chain buffers go, %.3f ns" [llength $removed] [llength $chain] $removed_delay]
} else {
  set removed {}
}

# test-mode pins are freed for the repair of slew and capacitance, so that the scan enable and test
# mode trees are mended on the extracted wires too
set setup_fails [expr {[worst_slack -max -scene slow] < $eco_setup_margin || [worst_slack -max -scene fast] < 0}]
set hold_fails 0
foreach corner {slow fast} {
  if {[worst_slack -min -scene $corner] < 0} {
    set hold_fails 1
  }
}
remove_fillers
global_route -start_incremental
foreach buffer $removed {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $test_slew_margin -cap_margin $test_cap_margin
test_view
grow_port_delays 5_eco $eco_port_hold_margins 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$setup_fails} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_fails} {
  repair_timing -hold -hold_margin $hold_margin
}
repair_test_hold $test_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/5_eco_drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer
filler_placement $fill_cells
global_connect
if {[file size $reports_dir/5_eco_drc.rpt] > 0} {
  write_stage 5_eco
  error "eco: detailed routing left violations, see $reports_dir/5_eco_drc.rpt"
}
check_antennas -report_file $reports_dir/5_eco_antenna.rpt
write_stage 5_eco

# extraction drops the router's patches, so it follows the written stage
read_extracted_corners 5_eco
report_corners 5_eco
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_eco_setup.rpt

set phase_arrival [tcl::mathfunc::max {*}[lmap pin $phase_pins {rise_arrival $pin}]]
puts [format "eco: shift phase clock now at %.3f ns" $phase_arrival]
test_view
report_corners 5_eco_test
