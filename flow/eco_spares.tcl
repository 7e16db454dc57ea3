source [file join [file dirname [info script]] setup.tcl]

set release_db [env_or RELEASE_DB $project_dir/build/tofino_parity/6_final.odb]
set plan_file [env_or SPARE_PLAN $results_dir/spare_plan.tsv]
set route_attempts 3

read_db $release_db
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# metal fill and filler cells
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers

# the release as it stands
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set release_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set release_wires [$net getName] [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count] \
    {*}[[$wire getBBox] ll] {*}[[$wire getBBox] ur]]}]
}

# spare cells and tie nets of the plan
set plan [open $plan_file]
set spares {}
set tie_nets [dict create]
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
    pin {
      lassign $fields kind name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        dict set tie_nets $net_name 1
      }
      set iterm [[$block findInst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco spares: $name has no pin $pin"
      }
      $iterm connect $net
    }
  }
}
close $plan
global_connect

# dont_touch keeps repairs of later sessions off the pool, and holds connections too
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "eco spares: [llength $spares] spare cells and [dict size $tie_nets] tie nets from $plan_file"

check_placement -verbose

# global routes for the tie nets, from a route of the whole design
global_route

# The detailed router rips up and reroutes release wires beside new ones. Each routed release net is
# held while it runs: its wire is detached and its shapes stand in as special wires, which the router
# takes as fixed. Held nets that a violation of the router names are let go, and it routes again.
set let_go [dict create]
set drc $reports_dir/5_eco_spares_drc.rpt
for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
  set held [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $tie_nets $name] || [dict exists $let_go $name]} {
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
  puts "eco spares: route attempt $attempt with [dict size $held] release nets held, [dict size $let_go] let go"

  file delete $drc
  set failed [catch {detailed_route -output_drc $drc -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer} message]

  set blocking [dict create]
  if {!$failed && [file exists $drc]} {
    set report [open $drc]
    while {[gets $report line] >= 0} {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach token [split [string trim $sources]] {
          if {[regexp {^net:(.+)$} $token -> name] && [dict exists $held $name]} {
            dict set blocking $name 1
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
  if {$failed} {
    error "eco spares: the router stopped: $message"
  }
  set clean [expr {![file exists $drc] || [file size $drc] == 0}]
  if {$clean || [dict size $blocking] == 0} {
    break
  }
  puts "eco spares: [dict size $blocking] held nets named by violations are let go"
  set let_go [dict merge $let_go $blocking]
}
if {!$clean} {
  error "eco spares: detailed routing left violations, see $drc"
}

# the tie nets must pass without diodes, since the stage adds no cell but the pool
set antennas [check_antennas -report_file $reports_dir/5_eco_spares_antenna.rpt]
if {$antennas eq "" || $antennas > 0} {
  error "eco spares: antenna check gave '$antennas', see $reports_dir/5_eco_spares_antenna.rpt"
}

filler_placement $fill_cells
global_connect
write_stage 5_eco

# changes against the release
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $release_cells $name]} {
    if {[lsearch -exact $fill_cells $master] < 0} {
      lappend added "$name $master"
    }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] $master] ne [dict get $release_cells $name]} {
    lappend changed "$name $master"
  }
}
set removed 0
dict for {name cell} $release_cells {
  if {[$block findInst $name] eq "NULL" && [lsearch -exact $fill_cells [lindex $cell 3]] < 0} {
    incr removed
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $release_wires $name]} {
    lappend rerouted "$name new"
    continue
  }
  set signature [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count] {*}[[$wire getBBox] ll] \
    {*}[[$wire getBBox] ur]]}]
  if {$signature ne [dict get $release_wires $name]} {
    lappend rerouted "$name moved by the router"
  }
}
set out [open $reports_dir/5_eco_spares_changes.txt w]
puts $out "cells added [llength $added], removed $removed, moved or resized [llength $changed]"
puts $out "nets rerouted [llength $rerouted], of them let go while routing [dict size $let_go]"
foreach item [concat $changed [lsort -dictionary $rerouted]] {
  puts $out $item
}
close $out
puts "eco spares: cells added [llength $added], removed $removed, moved or resized [llength $changed];\
  nets rerouted [llength $rerouted]"
if {$removed > 0 || [llength $changed] > 0} {
  error "eco spares: release cells changed, see $reports_dir/5_eco_spares_changes.txt"
}
