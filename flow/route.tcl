source [file join [file dirname [info script]] setup.tcl]
read_corners
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $reports_dir/5_route_congestion.rpt
global_route -congestion_report_file $congestion_file -verbose

# overflow by region: the channels of the decoder strips, the band west of
# them, and the rest of the die
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $strip_master} {
    lappend strips [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set strips [lsort -integer -decreasing -index 0 $strips]
set regions {}
set channel 0
foreach {upper lower} $strips {
  lappend regions "channel $channel" [list [lindex $lower 2] [lindex $lower 1] [lindex $upper 3] [lindex $upper 0]]
  incr channel
}
set column_x [lindex $strips 0 2]
lappend regions band [list [expr {$column_x - round($decoder_band * $dbu)}] [lindex $strips end 0] $column_x [lindex $strips 0 1]]
set overflow [dict create]
foreach {name box} $regions {
  dict set overflow $name 0
}
dict set overflow elsewhere 0
set congestion [open $congestion_file]
while {[gets $congestion line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> amount]} {
    set edge_overflow $amount
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found elsewhere
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set found $name
        break
      }
    }
    dict incr overflow $found $edge_overflow
  }
}
close $congestion
set summary [open $reports_dir/5_route_overflow.rpt w]
dict for {name amount} $overflow {
  puts $summary "$name $amount"
  puts "route: $name over the adjusted capacity by $amount tracks"
}
close $summary

# timing on the global routes
estimate_parasitics -global_routing
report_corners 5_global_route
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 5_global_route_repaired
if {[worst_slack -max -scene slow] < $route_setup_limit} {
  error "route: setup misses by [format %.3f [worst_slack -max -scene slow]] ns on the global routes"
}

# antennas and fill cells, then detailed routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports_dir/5_route_drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer
check_antennas -report_file $reports_dir/5_route_antenna.rpt
write_stage 5_route
if {[file size $reports_dir/5_route_drc.rpt] > 0} {
  error "route: detailed routing left violations, see $reports_dir/5_route_drc.rpt"
}

estimate_parasitics -global_routing
report_corners 5_route
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_route_hold.rpt
report_design_area
