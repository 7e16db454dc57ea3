source [file join [file dirname [info script]] setup.tcl]
read_slow_corner
read_db $results_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer

# timing-driven mode is left off, which the stock flow needs for scan on this kit
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports_dir/3_place_check.rpt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 3_place

# slow corner setup before the clock tree
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/3_place_setup.rpt
report_wns -digits 3 > $reports_dir/3_place_wns.rpt
report_tns -digits 3 >> $reports_dir/3_place_wns.rpt
report_design_area
report_wns -digits 3
report_tns -digits 3

# congestion estimate, thrown away with the session
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports_dir/3_place_congestion.rpt
