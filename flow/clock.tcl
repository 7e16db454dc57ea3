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
