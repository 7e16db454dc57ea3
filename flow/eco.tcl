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
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_corners 5_eco_before

# Only ends that fail are repaired, since a full repair on a routed design resizes thousands of cells.
# Setup counts as failing below its margin, which covers the sign-off's slow wires over the nominal rules.
set setup_fails [expr {[worst_slack -max -scene slow] < $eco_setup_margin || [worst_slack -max -scene fast] < 0}]
set hold_fails 0
foreach corner {slow fast} {
  if {[worst_slack -min -scene $corner] < 0} {
    set hold_fails 1
  }
}
if {$setup_fails || $hold_fails} {
  remove_fillers
  global_route -start_incremental
  if {$setup_fails} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_fails} {
    repair_timing -hold -hold_margin $hold_margin
  }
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
} else {
  puts "eco: no setup or hold end fails, so nothing is changed"
}
check_antennas -report_file $reports_dir/5_eco_antenna.rpt
write_stage 5_eco

# extraction drops the router's patches, so it follows the written stage
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_corners 5_eco
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_eco_setup.rpt
