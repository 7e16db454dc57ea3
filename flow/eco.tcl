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

# parasitics of the last sign-off run where they exist, else global route estimates
set spef_dir [env_or ECO_SPEF_DIR $project_dir/build/signoff/tofino/parasitics]
set spef_files [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
global_route
if {[file exists [dict get $spef_files slow]] && [file exists [dict get $spef_files fast]]} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
} else {
  puts "eco: no sign-off parasitics in $spef_dir, so the repair works on estimates"
  estimate_parasitics -global_routing
}
report_corners 5_eco_before

# only ends that fail are repaired, since a full repair on a routed design
# resizes thousands of cells
set setup_fails 0
set hold_fails 0
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < 0} {
    set setup_fails 1
  }
  if {[worst_slack -min -scene $corner] < 0} {
    set hold_fails 1
  }
}
if {$setup_fails || $hold_fails} {
  remove_fillers
  global_route -start_incremental
  if {$setup_fails} {
    repair_timing -setup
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
  estimate_parasitics -global_routing
} else {
  puts "eco: no setup or hold end fails, so nothing is changed"
}
check_antennas -report_file $reports_dir/5_eco_antenna.rpt
write_stage 5_eco
report_corners 5_eco
