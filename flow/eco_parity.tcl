source [file join [file dirname [info script]] setup.tcl]

# settings of this eco, kept out of settings.tcl, which the release's stages read
set eco_leaf_fanout 8
# a leaf with room may lie this much farther from a new flop than the nearest leaf, before a new leaf
# driver is added beside the nearest one
set eco_leaf_reach 60.0
set eco_timing_rounds 2
set eco_placement_density 0.7
# while the router runs, release nets whose wires cross the global routes of the eco's nets with a half
# perimeter over this length are let go, so that these nets keep short paths
set eco_guide_length 300.0
# routes of the router, each after the held nets that the last one's violations name are let go
set eco_route_attempts 4

set release_db [env_or RELEASE_DB $project_dir/build/tofino/6_final.odb]
set patch_file [env_or ECO_PATCH $results_dir/eco_patch.json]

set step_times {}
set step_start [clock milliseconds]
proc lap {step} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times [format "%-28s %8.1f s" $step $seconds]
  puts [format "eco parity: %s took %.1f s" $step $seconds]
  set ::step_start $now
}

read_corners
read_db $release_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lap "read release"

# metal fill and filler cells
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}
remove_fillers
puts "eco parity: $fill_count fill shapes and the filler cells removed"

# the release as it stands, for the lists of changes
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The release's placed cells stay FIRM for the whole stage, since repair and legalization would otherwise
# shift a few of them by a site next to the new cells. They are PLACED again before the stage is written.
set firm_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend firm_cells [$inst getName]
  }
}
proc release_firm_cells {} {
  foreach name $::firm_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
set release_wires [dict create]
foreach net [$block getNets] {
  dict set release_wires [$net getName] [wire_signature $net]
}

# slack of the release on extracted wires
set slack_lines {}
proc record_corners {stage} {
  report_corners $stage
  foreach corner {slow fast} {
    lappend ::slack_lines [format "%s %s: setup %.3f ns worst, %.3f ns total; hold %.3f ns worst, %.3f ns total" $stage \
      $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
# new leaves join the scan enable tree, whose port is timed for hold in the test view
proc record_port_hold {stage} {
  set port [get_ports $::scan_enable_port]
  lappend ::slack_lines [format "%s %s hold: %.3f ns slow, %.3f ns fast" $stage $::scan_enable_port \
    [port_hold_slack $port slow] [port_hold_slack $port fast]]
  puts [lindex $::slack_lines end]
}
proc functional_view {} {
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}
global_route
define_process_corner -ext_model_index 0 X
read_extracted_corners 5_eco_parity_before
record_corners 5_eco_parity_before
test_view
record_corners 5_eco_parity_before_test
record_port_hold 5_eco_parity_before_test
functional_view
lap "release timing"

global_route -start_incremental

# patch, as tab-separated rows, since the layout tool reads no json
set patch_rows [exec python3 -c {
import json, sys
patch = json.load(open(sys.argv[1]))
rows = [["net", name] for name in patch.get("new_nets", [])]
rows += [["removed_register", name] for name in patch.get("removed_registers", [])]
rows += [["remove", name] for name in patch.get("remove", [])]
for cell in patch.get("add", []):
    rows.append(["add", cell["name"], cell["master"]] + [item for pin in sorted(cell["connections"]) for item in (pin, cell["connections"][pin])])
rows += [["reconnect", entry["instance"], entry["pin"], entry["net"]] for entry in patch.get("reconnect", [])]
rows += [["register", entry["name"], entry["clock_like"]] for entry in patch.get("registers", [])]
for row in rows:
    if any("\t" in field or "\n" in field for field in row):
        sys.exit("eco parity: a name in the patch holds a tab or a line break")
    print("\t".join(row))
} $patch_file]
set patch [dict create net {} removed_register {} remove {} add {} reconnect {} register {}]
foreach row [split $patch_rows \n] {
  set fields [split $row \t]
  dict lappend patch [lindex $fields 0] [lrange $fields 1 end]
}

# names as the database keeps them, with escaped brackets
proc db_name {name} {
  if {[string first \\ $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  foreach candidate [list [db_name $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco parity: no instance $name in the database"
}
proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco parity: no net $name in the database"
}
proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco parity: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# every net whose pins change loses its wires
set touched [dict create]
set pending [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    dict set ::pending [$net getName] 1
  }
}
proc move_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_repeater {inst} {
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr signals
    }
  }
  return [expr {[[$inst getMaster] isCore] && $signals == 2}]
}
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_point {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco parity: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "eco parity: no pad on $port"
}

# scan chains, traced back from each scan_out pad, because every net has one driver. each flop comes
# with the pin that takes its output toward the next flop, and the chain with the pin behind scan_in
#
# A repeater on a link can also drive functional loads (the release's repair buffers serve both), so
# a link stays at the scan pin behind such a repeater and moves through only a repeater that drives the
# scan pin alone. Moving a shared repeater's input would change the function.
proc trace_chain {chain} {
  set sink [[port_pad scan_out\[$chain\]] findITerm c2p]
  set link $sink
  set flops {}
  while {1} {
    set driver [net_driver [$sink getNet]]
    if {$driver eq "NULL"} {
      error "eco parity: chain $chain breaks at an undriven net [[$sink getNet] getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      break
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      set flops [linsert $flops 0 [list $inst $link]]
      set sink [$inst findITerm SCD]
      set link $sink
    } elseif {[is_repeater $inst]} {
      if {$link eq $sink && [llength [[$sink getNet] getITerms]] == 2} {
        set link [input_pin $inst]
      }
      set sink [input_pin $inst]
    } elseif {[[$inst getMaster] getName] eq $::scan_out_gate_master && [llength $flops] == 0} {
      set sink [$inst findITerm B]
      set link $sink
    } else {
      error "eco parity: chain $chain runs through [$inst getName], which is neither a scan flop nor a repeater"
    }
  }
  set ::chain_flops($chain) $flops
  set ::chain_head($chain) $link
  return [llength $flops]
}
set chain_count 8
set release_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend release_lengths [trace_chain $chain]
}
puts "eco parity: release chains of [join $release_lengths {, }] flops"

# new nets
set new_cells {}
foreach row [dict get $patch net] {
  set name [db_name [lindex $row 0]]
  if {[$block findNet $name] ne "NULL"} {
    error "eco parity: new net $name exists already"
  }
  touch [odb::dbNet_create $block $name]
}

# removed registers: the chain link behind each goes on to the flop that it fed
set removed_names [lmap row [dict get $patch remove] {db_name [lindex $row 0]}]
foreach row [dict get $patch removed_register] {
  set inst [find_inst [lindex $row 0]]
  if {[lsearch -exact $removed_names [$inst getName]] < 0} {
    error "eco parity: removed register [$inst getName] is missing from the cells to remove"
  }
  set found 0
  for {set chain 0} {$chain < $chain_count && !$found} {incr chain} {
    foreach element $::chain_flops($chain) {
      lassign $element flop link
      if {$flop eq $inst} {
        move_pin $link [[$inst findITerm SCD] getNet]
        set found 1
        trace_chain $chain
        break
      }
    }
  }
  if {!$found} {
    error "eco parity: removed register [$inst getName] is on no scan chain"
  }
}

set removed_count 0
foreach row [dict get $patch remove] {
  set inst [find_inst [lindex $row 0]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed_count
}

# added cells, new registers as their scan twins
set new_registers [dict create]
foreach row [dict get $patch register] {
  dict set new_registers [db_name [lindex $row 0]] [lindex $row 1]
}
set db [ord::get_db]
foreach row [dict get $patch add] {
  set connections [lassign $row name master_name]
  set name [db_name $name]
  if {[dict exists $new_registers $name]} {
    if {![string match sg13g2_df* $master_name]} {
      error "eco parity: register $name has master $master_name, not a plain flop"
    }
    set master_name [string map {sg13g2_df sg13g2_sdf} $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco parity: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco parity: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    move_pin [find_pin $inst $pin] [find_net $net_name]
  }
  lappend new_cells $inst
}

foreach row [dict get $patch reconnect] {
  lassign $row inst_name pin net_name
  move_pin [find_pin [find_inst $inst_name] $pin] [find_net $net_name]
}

# every input of a new cell is driven, and nets left empty go
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" &&
        !([dict exists $new_registers [$inst getName]] && [[$iterm getMTerm] getName] in {CLK SCD SCE})} {
      error "eco parity: [$inst getName]/[[$iterm getMTerm] getName] is left open by the patch"
    }
  }
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {[net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    error "eco parity: net $name has $loads loads and no driver after the patch"
  } elseif {$loads == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco parity: net $name drives nothing after the patch"
  }
}
puts "eco parity: [llength $new_cells] cells added and $removed_count removed by the patch"
lap "patch"

# first places, each new cell at the mean of the pins that it connects to
proc neighbour_point {inst located} {
  set xs 0.0
  set ys 0.0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ([dict exists $::release_cells [$other_inst getName]] ||
                                   [dict exists $located [$other_inst getName]])} {
        lappend points [pin_point $other]
      }
    }
    if {[llength $points] > 0} {
      set xs [expr {$xs + [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
      set ys [expr {$ys + [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      incr nets
    }
  }
  if {$nets == 0} {
    return {}
  }
  return [list [expr {round($xs / $nets)}] [expr {round($ys / $nets)}]]
}
proc place_at {inst point} {
  set master [$inst getMaster]
  set x [expr {min(max([lindex $point 0] - [$master getWidth] / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max([lindex $point 1] - [$master getHeight] / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set located [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set point [neighbour_point $inst $located]
    if {$point ne {}} {
      place_at $inst $point
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $located [$inst getName]]} {
    error "eco parity: [$inst getName] connects to no placed cell"
  }
}

# leaves of a tree: a net with room takes the flop unless it lies more than the reach farther than the
# nearest leaf, else a new leaf driver of the nearest full leaf's master joins that leaf's parent net
proc leaf_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc driver_point {net} {
  return [pin_point [net_driver $net]]
}
proc sort_by_distance {nets point} {
  set keyed [lmap net $nets {list [distance [driver_point $net] $point] [$net getName] $net}]
  return [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]]
}
proc choose_leaf {leaves parents point new_leaf} {
  set reach [expr {round($::eco_leaf_reach * $::dbu)}]
  set ranked [sort_by_distance $leaves $point]
  set nearest_distance [lindex $ranked 0 0]
  foreach entry $ranked {
    lassign $entry leaf_distance name net
    if {[leaf_loads $net] < $::eco_leaf_fanout && $leaf_distance <= $nearest_distance + $reach} {
      return $net
    }
  }
  set leaf [{*}$new_leaf $ranked $parents $point]
  if {$leaf ne "NULL"} {
    return $leaf
  }
  foreach entry $ranked {
    if {[leaf_loads [lindex $entry 2]] < $::eco_leaf_fanout} {
      puts "eco parity: the nearest leaf with room, [lindex $entry 1], lies [expr {[lindex $entry 0] / $::dbu}] um away"
      return [lindex $entry 2]
    }
  }
  error "eco parity: no leaf has room"
}
proc add_leaf_driver {master parent inst_name net_name point} {
  set inst [odb::dbInst_create $::block $master $inst_name]
  set net [odb::dbNet_create $::block $net_name]
  move_pin [input_pin $inst] $parent
  move_pin [output_pin $inst] $net
  place_at $inst $point
  lappend ::new_cells $inst
  lappend ::leaf_drivers $inst
  return $net
}
set leaf_drivers {}

# clock: leaves of the clock_like register's own branch, below the same clock gate or group gate
proc clock_branch {net} {
  set name [$net getName]
  if {[info exists ::branch_of($name)]} {
    return $::branch_of($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set branch ""
  } elseif {[is_repeater [$driver getInst]]} {
    set branch [clock_branch [[input_pin [$driver getInst]] getNet]]
  } else {
    set branch [[$driver getInst] getName]
  }
  set ::branch_of($name) $branch
  return $branch
}
set clock_leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    dict set clock_leaves [$net getName] [clock_branch $net]
  }
}
set clock_leaf_count 0
proc new_clock_leaf {ranked parents point} {
  set reach [expr {round($::eco_leaf_reach * $::dbu)}]
  set nearest_distance [lindex $ranked 0 0]
  foreach entry $ranked {
    lassign $entry leaf_distance name net
    if {$leaf_distance > $nearest_distance + $reach} {
      break
    }
    set driver [[net_driver $net] getInst]
    set parent [[input_pin $driver] getNet]
    if {[leaf_loads $parent] < $::eco_leaf_fanout} {
      set index $::clock_leaf_count
      incr ::clock_leaf_count
      set leaf [add_leaf_driver [$driver getMaster] $parent clkbuf_eco_parity_$index clknet_eco_parity_$index $point]
      $leaf setSigType CLOCK
      dict set ::clock_leaves [$leaf getName] [clock_branch $parent]
      puts "eco parity: new clock leaf [$leaf getName] ([[$driver getMaster] getName]) beside $name on [$parent getName]"
      return $leaf
    }
  }
  return NULL
}
foreach name [lsort -dictionary [dict keys $new_registers]] {
  set inst [$block findInst $name]
  set like [find_inst [dict get $new_registers $name]]
  set like_net [[find_pin $like CLK] getNet]
  set branch [clock_branch $like_net]
  set leaves {}
  dict for {leaf_name leaf_branch} $clock_leaves {
    if {$leaf_branch eq $branch} {
      lappend leaves [$block findNet $leaf_name]
    }
  }
  set leaf [choose_leaf $leaves {} [pin_point [$inst findITerm CLK]] new_clock_leaf]
  move_pin [$inst findITerm CLK] $leaf
}

# scan enable: leaves are the nets that reach scan enable pins. a new leaf buffer hangs on the nearest
# net with room among those that drive leaf buffers, so that the new flops see scan_en as late as their
# neighbours do and the hold of the scan_en port stays where it was
set scan_enable_leaves [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict set scan_enable_leaves [[$pin getNet] getName] 1
  }
}
set scan_enable_parents [dict create]
foreach name [dict keys $scan_enable_leaves] {
  set driver [net_driver [$block findNet $name]]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set parent [[input_pin [$driver getInst]] getNet]
    if {$parent ne "NULL" && ![dict exists $scan_enable_leaves [$parent getName]]} {
      dict set scan_enable_parents [$parent getName] $parent
    }
  }
}
set scan_enable_parents [dict values $scan_enable_parents]
set scan_enable_leaf_count 0
proc new_scan_enable_leaf {ranked parents point} {
  set room {}
  foreach parent $parents {
    if {[leaf_loads $parent] < $::eco_leaf_fanout} {
      lappend room $parent
    }
  }
  if {[llength $room] == 0} {
    return NULL
  }
  lassign [lindex [sort_by_distance $room $point] 0] parent_distance parent_name parent
  set name scan_enable_eco_$::scan_enable_leaf_count
  incr ::scan_enable_leaf_count
  set master [$::db findMaster [lindex $::scan_enable_masters 0]]
  set leaf [add_leaf_driver $master $parent ${name}_buffer $name $point]
  dict set ::scan_enable_leaves $name 1
  puts [format "eco parity: new scan enable leaf %s on %s, %.1f um from its driver" $name $parent_name \
    [expr {double($parent_distance) / $::dbu}]]
  return $leaf
}
foreach name [lsort -dictionary [dict keys $new_registers]] {
  set inst [$block findInst $name]
  set leaves [lmap leaf_name [dict keys $scan_enable_leaves] {$block findNet $leaf_name}]
  set leaf [choose_leaf $leaves $scan_enable_parents [pin_point [$inst findITerm SCE]] new_scan_enable_leaf]
  move_pin [$inst findITerm SCE] $leaf
}

# leaf drivers stand at the middle of their loads
foreach inst $leaf_drivers {
  set points {}
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  place_at $inst [list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# scan chains: the new flops of a group split between its two chains to even their lengths, each spliced
# in at the link that adds the least wire. the last link stays, so that every chain keeps its end flop
proc splice_cost {chain point} {
  set best {}
  set upstream [pin_point [[port_pad scan_in\[$chain\]] findITerm p2c]]
  set link $::chain_head($chain)
  set flops $::chain_flops($chain)
  for {set index -1} {$index < [llength $flops] - 1} {incr index} {
    if {$index >= 0} {
      lassign [lindex $flops $index] flop link
      set upstream [pin_point [$flop findITerm Q]]
    }
    set downstream [pin_point $link]
    set cost [expr {[distance $upstream $point] + [distance $point $downstream] - [distance $upstream $downstream]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $link]
    }
  }
  return $best
}
set group_chains {}
foreach name [lsort -dictionary [dict keys $new_registers]] {
  set like [find_inst [dict get $new_registers $name]]
  set found ""
  for {set chain 0} {$chain < $chain_count && $found eq ""} {incr chain} {
    foreach element $::chain_flops($chain) {
      if {[lindex $element 0] eq $like} {
        set found $chain
        break
      }
    }
  }
  if {$found eq ""} {
    error "eco parity: [$like getName] is on no scan chain"
  }
  set pair [list [expr {$found - $found % 2}] [expr {$found - $found % 2 + 1}]]
  dict lappend group_chains $pair $name
}
dict for {pair names} $group_chains {
  lassign $pair first second
  set first_length [llength $::chain_flops($first)]
  set second_length [llength $::chain_flops($second)]
  set total [llength $names]
  set first_share [expr {min(max(($second_length - $first_length + $total + 1) / 2, 0), $total)}]
  set keyed {}
  foreach name $names {
    set point [pin_point [[$block findInst $name] findITerm SCD]]
    lappend keyed [list [expr {[lindex [splice_cost $first $point] 0] - [lindex [splice_cost $second $point] 0]}] $name]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $entry 1}]
  set assigned [dict create]
  foreach name [lrange $ordered 0 [expr {$first_share - 1}]] {
    dict set assigned $name $first
  }
  foreach name [lrange $ordered $first_share end] {
    dict set assigned $name $second
  }
  foreach name $names {
    set chain [dict get $assigned $name]
    set inst [$block findInst $name]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      error "eco parity: $name drives nothing from Q"
    }
    lassign [splice_cost $chain [pin_point [$inst findITerm SCD]]] cost link
    move_pin [$inst findITerm SCD] [$link getNet]
    move_pin $link $output
    trace_chain $chain
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [trace_chain $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "eco parity: chains of %s flops, %.1f %% apart" [join $lengths {, }] [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.05 * $shortest} {
  error "eco parity: the chains are more than 5 % apart"
}
lap "clock, scan and scan enable"

# legalization moves only the new cells, since the release's cells are FIRM
proc legalize {} {
  detailed_placement
}
proc touch_changed_cells {baseline} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $baseline $name] || [dict get $baseline $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          touch $net
        }
      }
    }
  }
}
set rough [dict create]
# the mean places pull chains of new cells onto one another, so the new cells are spread by a global
# placement of their own around the release's cells, which stay FIRM
global_placement -incremental -density $eco_placement_density -skip_io
foreach inst $new_cells {
  dict set rough [$inst getName] [$inst getLocation]
}
legalize
set displacement 0
foreach inst $new_cells {
  set displacement [expr {max($displacement, [distance [dict get $rough [$inst getName]] [$inst getLocation]])}]
}
puts [format "eco parity: %d new cells legalized, %.1f um at most from their first places" [llength $new_cells] \
  [expr {double($displacement) / $dbu}]]

# Each new cell slides along the free sites of its gap in the row, and may be mirrored, to the place where
# the fewest release nets have Metal1 or Metal2 wires over its pins: each such net would have to give way
# to the routes into the pin. Ties go to the place nearest the legal one.
proc low_shape_index {} {
  set index [dict create]
  set near [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - 20000) / 20000}]} {$bx <= ([$box xMax] + 20000) / 20000} {incr bx} {
      for {set by [expr {([$box yMin] - 20000) / 20000}]} {$by <= ([$box yMax] + 20000) / 20000} {incr by} {
        dict set near $bx,$by 1
      }
    }
  }
  set low_layers [list [[$::block getTech] findLayer Metal1] [[$::block getTech] findLayer Metal2]]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $::touched [$net getName]]} {
      continue
    }
    set box [$wire getBBox]
    set inside 0
    for {set bx [expr {[$box xMin] / 20000}]} {$bx <= [$box xMax] / 20000 && !$inside} {incr bx} {
      for {set by [expr {[$box yMin] / 20000}]} {$by <= [$box yMax] / 20000} {incr by} {
        if {[dict exists $near $bx,$by]} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      continue
    }
    set name [$net getName]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer ni $low_layers} {
        continue
      }
      set item [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set bx [expr {[lindex $item 1] / $::pin_bin}]} {$bx <= [lindex $item 3] / $::pin_bin} {incr bx} {
        for {set by [expr {[lindex $item 2] / $::pin_bin}]} {$by <= [lindex $item 4] / $::pin_bin} {incr by} {
          dict lappend index $bx,$by $item
        }
      }
    }
  }
  return $index
}
proc nets_over_pins {index inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $::pin_bin}]} {$bx <= $x1 / $::pin_bin} {incr bx} {
      for {set by [expr {$y0 / $::pin_bin}]} {$by <= $y1 / $::pin_bin} {incr by} {
        if {![dict exists $index $bx,$by]} {
          continue
        }
        foreach item [dict get $index $bx,$by] {
          lassign $item name sx0 sy0 sx1 sy1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            dict set nets $name 1
          }
        }
      }
    }
  }
  return [dict size $nets]
}
proc mirrored {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}
proc slide_new_cells {} {
  set index [low_shape_index]
  # cells of each row, by their left edges
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  set site [[lindex [$::block getRows] 0] getSite]
  set step [$site getWidth]
  set before 0
  set after 0
  set slid 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::new_slide_cells] {
    set box [$inst getBBox]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    # the row that holds the cell bounds the gap, and so do blockages and macros with their halos
    set left [$::core xMin]
    set right [$::core xMax]
    foreach row [$::block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set left [expr {max($left, [$row_box xMin])}]
        set right [expr {min($right, [$row_box xMax])}]
      }
    }
    foreach obstacle $::slide_obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 < [$box yMax] && $oy1 > $y} {
        if {$ox1 <= [$box xMin]} {
          set left [expr {max($left, $ox1)}]
        } elseif {$ox0 >= [$box xMax]} {
          set right [expr {min($right, $ox0)}]
        } else {
          set right $left
        }
      }
    }
    foreach cell [dict get $rows $y] {
      lassign $cell cx0 cx1 other
      if {$other eq $inst} {
        continue
      }
      if {$cx1 <= [$box xMin]} {
        set left [expr {max($left, $cx1)}]
      } elseif {$cx0 >= [$box xMax]} {
        set right [expr {min($right, $cx0)}]
      }
    }
    set x_start [$box xMin]
    set orient_start [$inst getOrient]
    set cost_start [nets_over_pins $index $inst]
    set best [list $cost_start 0 $x_start $orient_start]
    if {$cost_start > 0} {
      set first [expr {$x_start - (($x_start - $left) / $step) * $step}]
      for {set x $first} {$x + $width <= $right} {incr x $step} {
        foreach orient [list $orient_start [mirrored $orient_start]] {
          $inst setOrient $orient
          $inst setLocation $x $y
          set cost [nets_over_pins $index $inst]
          set shift [expr {abs($x - $x_start) + ($orient ne $orient_start)}]
          if {$cost < [lindex $best 0] || ($cost == [lindex $best 0] && $shift < [lindex $best 1])} {
            set best [list $cost $shift $x $orient]
          }
        }
      }
    }
    lassign $best cost shift x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr before $cost_start
    incr after $cost
    if {$shift > 0} {
      incr slid
    }
    # the row's list keeps the cell where it now stands
    set cells {}
    foreach cell [dict get $rows $y] {
      if {[lindex $cell 2] eq $inst} {
        set cell [list $x [expr {$x + $width}] $inst]
      }
      lappend cells $cell
    }
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  puts "eco parity: $slid new cells slid or mirrored; release nets over their pins, summed over the cells: $before before, $after after"
}
set slide_obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend slide_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend slide_obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend slide_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set new_slide_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]] && [[$inst getMaster] isCore]} {
    lappend new_slide_cells $inst
  }
}
set pin_bin 2000
slide_new_cells
check_placement -verbose -report_file_name $reports_dir/5_eco_parity_placement.rpt
lap "placement"

# routing of the changed nets
proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc destroy_pending_wires {} {
  foreach net_name [lsort [dict keys $::pending]] {
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::pending [dict create]
}
# The detailed router rips up and reroutes any wire beside a new one. So that the release's nets keep
# their wires, each routed net outside the eco is held while the router runs: its wire is detached and its
# shapes stand in as special wires, which the router takes as fixed. Some are let go, and the router may
# move them: nets whose wires on Metal1 and Metal2 lie over a pin of a net to route, nets whose wires cross
# the global routes of the eco's long nets on the same layer, and the held nets that a violation of the
# router names, after which it routes again.
set released_nets [dict create]
set held_wires [dict create]
set eco_route_nets [dict create]

# pins of the nets to route, in bins
proc pin_boxes {} {
  set bins [dict create]
  foreach name [dict keys $::eco_route_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[lindex $box 0] / $::pin_bin}]} {$bx <= [lindex $box 2] / $::pin_bin} {incr bx} {
        for {set by [expr {[lindex $box 1] / $::pin_bin}]} {$by <= [lindex $box 3] / $::pin_bin} {incr by} {
          dict lappend bins $bx,$by $box
        }
      }
    }
  }
  return $bins
}
proc over_pin {bins x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::pin_bin}]} {$bx <= $x1 / $::pin_bin} {incr bx} {
    for {set by [expr {$y0 / $::pin_bin}]} {$by <= $y1 / $::pin_bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach box [dict get $bins $bx,$by] {
        if {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
          return 1
        }
      }
    }
  }
  return 0
}
# guides of the eco's longest nets, by layer, in bins
proc long_net_guides {} {
  set by_layer [dict create]
  if {$::eco_guide_length <= 0} {
    return $by_layer
  }
  set limit [expr {round($::eco_guide_length * $::dbu)}]
  set count 0
  foreach name [dict keys $::eco_route_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
      continue
    }
    set x0 {}
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      if {$x0 eq {}} {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {$x1 - $x0 + $y1 - $y0 < $limit} {
      continue
    }
    incr count
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set bins [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : [dict create]}]
      set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[lindex $item 0] / $::pin_bin}]} {$bx <= [lindex $item 2] / $::pin_bin} {incr bx} {
        for {set by [expr {[lindex $item 1] / $::pin_bin}]} {$by <= [lindex $item 3] / $::pin_bin} {incr by} {
          dict lappend bins $bx,$by $item
        }
      }
      dict set by_layer $layer $bins
    }
  }
  puts "eco parity: guides of $count nets of the eco over $::eco_guide_length um"
  return $by_layer
}
# with at_pins set, nets over the pins to route are let go as well
proc hold_release_wires {at_pins} {
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set ::held_wires [dict create]
  set bins [expr {$at_pins ? [pin_boxes] : [dict create]}]
  set guide_bins [expr {$at_pins ? [long_net_guides] : [dict create]}]
  set low_layers [list [[$::block getTech] findLayer Metal1] [[$::block getTech] findLayer Metal2]]
  set let_go 0
  foreach net [$::block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $::eco_route_nets $name]} {
      continue
    }
    if {[dict exists $::released_nets $name]} {
      continue
    }
    set shapes {}
    set at_pin 0
    $itr begin $wire
    while {[$itr next $shape]} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
        set low [expr {[$via getBottomLayer] in $low_layers}]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
        set low [expr {$layer in $low_layers}]
      }
      if {$low && $at_pins && [over_pin $bins $x0 $y0 $x1 $y1]} {
        set at_pin 1
        break
      }
      if {$at_pins && ![$shape isVia] && [dict exists $guide_bins [$layer getName]] &&
          [over_pin [dict get $guide_bins [$layer getName]] $x0 $y0 $x1 $y1]} {
        set at_pin 1
        break
      }
    }
    if {$at_pin} {
      dict set ::released_nets $name 1
      incr let_go
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      odb::dbSBox_create $swire {*}$item NONE
    }
    $wire detach
    $net setSpecial
    dict set ::held_wires $name $wire
  }
  puts "eco parity: [dict size $::held_wires] release nets held while routing, [dict size $::released_nets] let go\
    ($let_go of them newly, over the pins to route or on the long nets' global routes)"
}
proc restore_release_wires {} {
  dict for {name wire} $::held_wires {
    set net [$::block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set ::held_wires [dict create]
}
# held nets that a violation names
proc violation_nets {drc} {
  set names [dict create]
  set in [open $drc]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach token [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $token -> name] && [dict exists $::held_wires $name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $in
  return [dict keys $names]
}
# one route with the let-go set, which grows by the held nets that violations name; 1 when clean
proc route_let_go {drc at_pins} {
  for {set attempt 1} {1} {incr attempt} {
    hold_release_wires $at_pins
    set at_pins 0
    file delete $drc
    set failed [catch {detailed_route -output_drc $drc -bottom_routing_layer $::route_min_layer \
      -top_routing_layer $::route_max_layer } message]
    set clean [expr {!$failed && (![file exists $drc] || [file size $drc] == 0)}]
    set blocking [expr {$clean || $failed ? {} : [violation_nets $drc]}]
    restore_release_wires
    if {$failed} {
      puts "eco parity: the router stopped: $message"
    }
    if {$clean || [llength $blocking] == 0 || $attempt >= $::eco_route_attempts} {
      return $clean
    }
    foreach name $blocking {
      dict set ::released_nets $name 1
    }
    puts "eco parity: route attempt $attempt left violations; [llength $blocking] held nets named by them are let go"
  }
}
# a let-go net that the router left as it was is held again in later routes
proc held_detailed_route {drc} {
  foreach name [dict keys $::touched] {
    dict set ::eco_route_nets $name 1
  }
  set clean [route_let_go $drc 1]
  set changed [dict create]
  foreach name [dict keys $::released_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [dict get $::release_wires $name] ne [wire_signature $net]} {
      dict set changed $name 1
    }
  }
  puts "eco parity: the router changed [dict size $changed] of [dict size $::released_nets] let-go release nets"
  set ::released_nets $changed
  return $clean
}
proc route_changes {name baseline} {
  touch_changed_cells $baseline
  destroy_pending_wires
  global_route -end_incremental
  set drc $::reports_dir/5_eco_parity_${name}_drc.rpt
  if {![held_detailed_route $drc]} {
    release_firm_cells
    write_stage 5_eco
    error "eco parity: detailed routing left violations, see $drc"
  }
  set antennas [check_antennas -report_file $::reports_dir/5_eco_parity_${name}_antenna.rpt]
  if {$antennas eq ""} {
    error "eco parity: the antenna check gave no count"
  }
  if {$antennas > 0} {
    puts "eco parity: $antennas antenna violations after routing, repaired with diodes"
    set before_repair [cell_masters]
    global_route -start_incremental
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    legalize
    touch_changed_cells $before_repair
    destroy_pending_wires
    global_route -end_incremental
    if {![held_detailed_route $drc]} {
      release_firm_cells
      write_stage 5_eco
      error "eco parity: detailed routing after the antenna repair left violations, see $drc"
    }
    set antennas [check_antennas -report_file $::reports_dir/5_eco_parity_${name}_antenna.rpt]
    if {$antennas > 0} {
      puts "eco parity: $antennas antenna violations remain, see $::reports_dir/5_eco_parity_${name}_antenna.rpt"
    }
  }
}
route_changes route [dict map {name cell} $release_cells {lindex $cell 3}]
lap "routing"

# Repair may add buffers and size the new cells, but the release's own cells keep their masters and
# places, and its nets outside the eco keep their wires, so they are marked dont_touch for it. Cells and
# nets that the release already marked keep the mark.
proc hold_release_cells {hold} {
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::release_wires $name] || [dict exists $::eco_nets $name] || [$net isSpecial]} {
      continue
    }
    if {$hold} {
      if {[$net isDoNotTouch]} {
        dict set ::release_dont_touch net:$name 1
      } else {
        $net setDoNotTouch 1
      }
    } elseif {![dict exists $::release_dont_touch net:$name]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::release_cells $name]} {
      continue
    }
    if {$hold} {
      if {[$inst isDoNotTouch]} {
        dict set ::release_dont_touch $name 1
      } else {
        $inst setDoNotTouch 1
      }
    } elseif {![dict exists $::release_dont_touch $name]} {
      $inst setDoNotTouch 0
    }
  }
}
set release_dont_touch [dict create]

# nets of the eco: every net with a pin of a cell that the release does not have
set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set eco_nets [$net getName] 1
      }
    }
  }
}

# timing on extracted wires, repaired in at most two rounds of incremental routing
proc timing_misses {} {
  set misses {}
  if {[worst_slack -max -scene slow] < $::eco_setup_margin || [worst_slack -max -scene fast] < 0} {
    lappend misses setup
  }
  if {[worst_slack -min -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
    lappend misses hold
  }
  test_view
  if {[worst_slack -min -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
    lappend misses test_hold
  }
  functional_view
  return $misses
}
read_extracted_corners 5_eco_parity_routed
record_corners 5_eco_parity_routed
set misses [timing_misses]
lap "extraction"
for {set round 1} {$round <= $eco_timing_rounds} {incr round} {
  if {$round > 1 && [llength $misses] == 0} {
    break
  }
  set before_repair [cell_masters]
  global_route -start_incremental
  hold_release_cells 1

  # the test mode and scan enable trees too, as in the timing eco
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $test_slew_margin -cap_margin $test_cap_margin
  functional_view
  # setup repair keeps the release's logic, pin order and clock tree
  if {"setup" in $misses} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp
  }
  if {"hold" in $misses} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {"test_hold" in $misses} {
    repair_test_hold $test_hold_margin
  }
  hold_release_cells 0
  if {[cell_masters] eq $before_repair} {
    global_route -end_incremental
    puts "eco parity: round $round changed no cell"
    if {[llength $misses] > 0} {
      break
    }
    continue
  }
  legalize
  route_changes round$round $before_repair
  read_extracted_corners 5_eco_parity_round$round
  record_corners 5_eco_parity_round$round
  set misses [timing_misses]
  lap "repair round $round"
}

filler_placement $fill_cells
global_connect
release_firm_cells
write_stage 5_eco
lap "write"

# extraction drops the router's patches, so it follows the written stage
read_extracted_corners 5_eco
record_corners 5_eco_parity
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_eco_parity_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/5_eco_parity_hold.rpt
test_view
record_corners 5_eco_parity_test
record_port_hold 5_eco_parity_test
functional_view
lap "final timing"

# lists of changes against the release
set added {}
set resized {}
set moved {}
set frozen_moved 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $release_cells $name]} {
    if {[lsearch -exact $fill_cells $master] < 0} {
      lappend added "$name $master"
    }
    continue
  }
  dict set kept $name 1
  lassign [dict get $release_cells $name] x y orient release_master
  if {$release_master ne $master} {
    lappend resized "$name $release_master $master"
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    set entry [format "%s %s (%.2f %.2f %s) to (%.2f %.2f %s)" $name $master [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $orient [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [$inst getOrient]]
    if {$release_master ne $master} {
      append entry ", resized"
    } else {
      incr frozen_moved
    }
    lappend moved $entry
  }
}
set removed {}
dict for {name cell} $release_cells {
  if {![dict exists $kept $name]} {
    lappend removed "$name [lindex $cell 3]"
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $release_wires $name]} {
    lappend rerouted "$name new"
  } elseif {[dict get $release_wires $name] ne [wire_signature $net]} {
    lappend rerouted "$name [expr {[dict exists $touched $name] ? {changed pins} : {moved by the router}}]"
  }
}
proc write_list {file title items} {
  set out [open $::reports_dir/$file w]
  puts $out "$title: [llength $items]"
  foreach item [lsort -dictionary $items] {
    puts $out $item
  }
  close $out
  puts "eco parity: $title: [llength $items], see $::reports_dir/$file"
}
write_list 5_eco_parity_added.txt "cells added" $added
write_list 5_eco_parity_removed.txt "cells removed" $removed
write_list 5_eco_parity_resized.txt "cells resized" $resized
write_list 5_eco_parity_moved.txt "cells moved" $moved
write_list 5_eco_parity_rerouted.txt "nets rerouted" $rerouted
write_list 5_eco_parity_released.txt "release nets let go while routing" [dict keys $released_nets]
set out [open $reports_dir/5_eco_parity_summary.txt w]
puts $out "release $release_db"
puts $out "patch $patch_file"
puts $out "chains [join $lengths {, }]"
puts $out "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]\
  ($frozen_moved of them neither new nor resized)"
puts $out "nets rerouted [llength $rerouted]"
foreach line $slack_lines {
  puts $out $line
}
foreach line $step_times {
  puts $out $line
}
close $out
foreach line $slack_lines {
  puts $line
}

if {$frozen_moved > 0} {
  puts "eco parity: $frozen_moved unchanged cells of the release moved, see $reports_dir/5_eco_parity_moved.txt"
}
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
    error "eco parity: timing misses at the $corner corner after $eco_timing_rounds rounds of repair"
  }
}
test_view
foreach corner {slow fast} {
  if {[worst_slack -min -scene $corner] < 0} {
    error "eco parity: hold in the test view misses at the $corner corner after $eco_timing_rounds rounds of repair"
  }
}
