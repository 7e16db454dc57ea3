source [file join [file dirname [info script]] setup.tcl]

set release_db [env_or RELEASE_DB $project_dir/build/tofino_upset/6_final.odb]
set fix_file [env_or SPARE_FIX $results_dir/spare_fix.tsv]
set route_attempts 3

read_db $release_db
set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# metal fill goes and is drawn again by the finish stage; the filler cells stay, since the fix is metal only
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# the release as it stands, filler cells included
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

# connections of the fix; dont_touch is lifted for the change and set again on the spares and tie nets
set fix [open $fix_file]
set planned [dict create]
set touched_cells [dict create]
set touched_nets [dict create]
while {[gets $fix line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    create {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      $net setSigType SIGNAL
    }
    disconnect - connect {
      lassign $fields action name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco order: no cell $name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco order: $name has no pin $pin"
      }
      if {![dict exists $touched_cells $name]} {
        dict set touched_cells $name [$inst isDoNotTouch]
      }
      if {![dict exists $touched_nets $net_name]} {
        dict set touched_nets $net_name [$net isDoNotTouch]
      }
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      if {$action eq "disconnect"} {
        if {[$iterm getNet] ne $net} {
          error "eco order: $name/$pin is not on $net_name"
        }
        $iterm disconnect
      } else {
        $iterm connect $net
      }
    }
    net {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        error "eco order: no net [lindex $fields 1]"
      }
      dict set planned [$net getName] [lindex $fields 2]
    }
    default {
      error "eco order: cannot read '$line'"
    }
  }
}
close $fix
dict for {name dont_touch} $touched_cells {
  [$block findInst $name] setDoNotTouch [expr {$dont_touch || [string match spare_* $name]}]
}
puts "eco order: [dict size $touched_cells] cells reconnected, [dict size $planned] nets with changed pins"

# every net whose pins changed is routed again from scratch
dict for {name reason} $planned {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
check_placement -verbose

global_route

# Each routed release net is held while the detailed router runs, as in the spare pool's stage: its wire
# is detached and its shapes stand in as special wires, which the router takes as fixed. Held nets that a
# violation names are let go, and it routes again.
set let_go [dict create]
set drc $reports_dir/5_eco_order_drc.rpt
for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
  set held [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $planned $name] || [dict exists $let_go $name]} {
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
  puts "eco order: route attempt $attempt with [dict size $held] release nets held, [dict size $let_go] let go"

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
    error "eco order: the router stopped: $message"
  }
  set clean [expr {![file exists $drc] || [file size $drc] == 0}]
  if {$clean || [dict size $blocking] == 0} {
    break
  }
  puts "eco order: [dict size $blocking] held nets named by violations are let go"
  set let_go [dict merge $let_go $blocking]
}
if {!$clean} {
  error "eco order: detailed routing left violations, see $drc"
}

# no diode can be added, so the new wires must pass as drawn
set antennas [check_antennas -report_file $reports_dir/5_eco_order_antenna.rpt]
if {$antennas eq "" || $antennas > 0} {
  error "eco order: antenna check gave '$antennas', see $reports_dir/5_eco_order_antenna.rpt"
}

dict for {name dont_touch} $touched_nets {
  [$block findNet $name] setDoNotTouch $dont_touch
}
write_stage 5_eco

# changes against the release, which must keep every cell where it was
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    lappend changed "$name added"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne \
            [dict get $release_cells $name]} {
    lappend changed "$name moved or resized"
  }
}
dict for {name cell} $release_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
set rerouted {}
set unplanned 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[$net isSpecial]} {
    continue
  }
  set signature [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count] {*}[[$wire getBBox] ll] \
    {*}[[$wire getBBox] ur]]}]
  if {[dict exists $planned $name]} {
    lappend rerouted "$name [dict get $planned $name]"
  } elseif {![dict exists $release_wires $name] || $signature ne [dict get $release_wires $name]} {
    lappend rerouted "$name moved by the router"
    incr unplanned
  }
}
set out [open $reports_dir/5_eco_order_changes.txt w]
puts $out "cells added, removed, moved or resized [llength $changed]"
puts $out "nets rerouted [llength $rerouted], of them not in the fix $unplanned, let go while routing [dict size $let_go]"
foreach item [concat $changed [lsort -dictionary $rerouted]] {
  puts $out $item
}
close $out
puts "eco order: cells changed [llength $changed]; nets rerouted [llength $rerouted], $unplanned of them not in the fix"
if {[llength $changed] > 0} {
  error "eco order: cells changed, see $reports_dir/5_eco_order_changes.txt"
}
