source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/r2/settings.tcl
source $flow_dir/r2/pool.tcl
read_slow_corner
read_db $results_dir/3_global.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_file [env_or POOL_PLAN $results_dir/pool_plan.tsv]

# core flops clocked straight from a stagger group gate, which a spare flop joins
set group_nets {}
foreach inst [$block getInsts] {
  if {[string match $stagger_gate_pattern [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend group_nets [[$inst findITerm GCLK] getNet]
  }
}
if {[llength $group_nets] != 4} {
  error "place: [llength $group_nets] stagger group nets, not 4"
}
set group_flops {}
foreach net $group_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm SCD] ne "NULL"} {
      lappend group_flops [list {*}[lrange [$iterm getAvgXY] 1 2] $net]
    }
  }
}

# A spare flop joins the group that clocks most of the 64 nearest flops, so that no group's tree has to
# reach into a region that its own flops leave to another group.
proc majority_group_net {x y} {
  set keyed {}
  foreach flop $::group_flops {
    lassign $flop fx fy net
    lappend keyed [list [expr {abs($fx - $x) + abs($fy - $y)}] $net]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $keyed] 0 63] {
    dict incr votes [lindex $entry 1]
  }
  set best {}
  set best_count 0
  dict for {net count} $votes {
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  return $best
}

set reset_inst [$block findInst $core_reset_driver]
if {$reset_inst eq "NULL"} {
  error "place: no core reset driver $core_reset_driver"
}
set reset_net [[$reset_inst findITerm X] getNet]

# spare cells of the plan, fixed where the plan puts them, before legalization
set plan [open $plan_file]
set spares {}
set spare_flops {}
set tie_nets [dict create]
set clocked [dict create]
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "place: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend spares $inst
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend spare_flops $inst
      }
    }
    pin {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "place: $name has no pin $pin"
      }
      switch $net_name {
        @clock {
          set box [$inst getBBox]
          set net [majority_group_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          dict incr clocked [$net getName]
        }
        @reset {
          set net $reset_net
        }
        default {
          set net [$block findNet $net_name]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            dict set tie_nets $net_name 1
          }
          if {[$iterm isInputSignal]} {
            continue
          }
        }
      }
      $iterm connect $net
    }
  }
}
close $plan
global_connect
dict for {name count} $clocked {
  puts "place: $count spare flops on $name"
}
puts "place: [llength $spares] spare cells, [llength $spare_flops] of them flops on the core clock and reset,\
  [dict size $tie_nets] tie nets"

# Repairs leave the pool alone. The flops stay free until the tree is built, because the tree builder
# refuses a dont_touch sink. The spare inputs join their tie nets only for the pool's own route at the
# end, since an unrouted net stops the extraction of the stages before it.
foreach inst $spares {
  if {[lsearch -exact $spare_flops $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 1
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports_dir/3_place_check.rpt

set obstructions [llength [pool_obstructions $spares {}]]
puts "place: $obstructions routing obstructions over spare pins"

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
