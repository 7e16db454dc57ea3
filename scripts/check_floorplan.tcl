source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set layout [env_or CHECK_LAYOUT $results_dir/3_place.odb]
if {[file extension $layout] eq ".def"} {
  read_physical_views
  read_def $layout
} else {
  read_db $layout
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# routed segments of a net as layer and box, vias as their upper layer at a point
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        lappend segments [list [[$decoder getLayer] getName] [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
          [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA && $last ne ""} {
      lassign $last x y
      lappend segments [list [[[$decoder getTechVia] getTopLayer] getName] $x $y $x $y]
    }
  }
  return $segments
}

# core and keep-out
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
set die [$block getDieArea]
if {abs([microns [$die dx]] - $die_side) > 0.01 || abs([microns [$die dy]] - $die_side) > 0.01} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, not $die_side um square"
}
if {abs($core_width - $core_height) > 2 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
  fail "core is [microns $core_width] x [microns $core_height] um, not square"
}
set centre_offset_x [expr {abs(($core_x + $core_width / 2.0) - [$die dx] / 2.0)}]
set centre_offset_y [expr {abs(($core_y + $core_height / 2.0) - [$die dy] / 2.0)}]
if {$centre_offset_x > 5 * $dbu || $centre_offset_y > 5 * $dbu} {
  fail "core is not centred in the die"
}
set keepout_side [expr {round($core_width * $keepout_fraction)}]
set keepout_x1 [expr {$core_x + $keepout_side}]
set keepout_y1 [expr {$core_y + $keepout_side}]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![matches_any [$master getName] $cell_exclude_patterns]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[microns $core_width] * [microns $core_height] - [microns $keepout_side] ** 2}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  $utilization $cell_area $macro_area $free_area]
if {abs($utilization - 100.0 * $core_utilization) > 1.0} {
  fail [format "utilization %.2f %% is not %.0f %% within one point" $utilization [expr {100.0 * $core_utilization}]]
}

# keep-out blocked for placement and on Metal1 to Metal5, and empty
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $core_x && [$box yMin] <= $core_y && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out has no placement blockage"
}
foreach layer $signal_layers {
  set routing_blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $core_x && [$box yMin] <= $core_y \
        && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set routing_blocked 1
    }
  }
  if {!$routing_blocked} {
    fail "keep-out has no routing blockage on $layer"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $core_x $core_y $keepout_x1 $keepout_y1]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $signal_layers} {
        continue
      }
      if {[overlaps $shape $core_x $core_y $keepout_x1 $keepout_y1]} {
        fail "[$net getName] has a [$layer getName] shape in the keep-out"
      }
    }
  }
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer in $signal_layers && $x0 < $keepout_x1 && $x1 > $core_x && $y0 < $keepout_y1 && $y1 > $core_y} {
      fail "[$net getName] is routed through the keep-out"
      break
    }
  }
}

# signal layers
set route_layers {}
set inside 0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getName] eq $route_min_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend route_layers [$layer getName]
  }
  if {[$layer getName] eq $route_max_layer} {
    set inside 0
  }
}
foreach layer $route_layers {
  if {$layer ni $signal_layers} {
    fail "the flow routes signals on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach segment [wire_segments $net] {
    set layer [lindex $segment 0]
    if {$layer ni $signal_layers} {
      fail "[$net getName] is routed on $layer"
      break
    }
  }
}

# TopMetal2 lines wider than 5 um keep 5 um from neighbours that run beside
# them for over 50 um (the kit's TM2.bR, which the router's rules leave out)
set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend top_shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set wide_limit [expr {5 * $dbu}]
set run_limit [expr {50 * $dbu}]
set tm2_faults 0
for {set i 0} {$i < [llength $top_shapes]} {incr i} {
  lassign [lindex $top_shapes $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $top_shapes]} {incr j} {
    lassign [lindex $top_shapes $j] net_b bx0 by0 bx1 by1
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {$gap_y > 0 && $gap_x < 0} {
      set spacing $gap_y
      set run [expr {-$gap_x}]
      set width [expr {max($ay1 - $ay0, $by1 - $by0)}]
    } elseif {$gap_x > 0 && $gap_y < 0} {
      set spacing $gap_x
      set run [expr {-$gap_y}]
      set width [expr {max($ax1 - $ax0, $bx1 - $bx0)}]
    } else {
      continue
    }
    if {$width > $wide_limit && $run > $run_limit && $spacing < $wide_limit} {
      incr tm2_faults
      if {$tm2_faults <= 10} {
        fail [format "TopMetal2 of %s and %s run %.1f um side by side at %.2f um near (%.1f, %.1f)" \
          $net_a $net_b [microns $run] [microns $spacing] [microns $ax0] [microns $ay0]]
      }
    }
  }
}
puts "TopMetal2: [llength $top_shapes] supply shapes, $tm2_faults closer than 5 um over 50 um"

# pad sides and counts
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc pad_side {inst} {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list north [expr {$::die_y1 - $centre_y}] south $centre_y \
    east [expr {$::die_x1 - $centre_x}] west $centre_x]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

proc pad_kind {name} {
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_(north|south|east|west)_\d+$} $name -> supply side]} {
    return $supply
  }
  if {[regexp {^u_pad_(smp_|clk_smp)} $name]} {
    return sample
  }
  if {[regexp {^u_pad_(out_|clk_out)} $name]} {
    return output
  }
  if {[regexp {^u_pad_(rst_|test_mode|scan_)} $name]} {
    return test
  }
  if {$name eq "u_pad_clk_core"} {
    return core_clock
  }
  return unknown
}

set expected_sides {sample {west north} output {east} test {south} core_clock {north}}
array set count {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || ![string match u_pad_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set side [pad_side $inst]
  set kind [pad_kind $name]
  lappend pads $name $side $kind
  incr count($kind,$side)
  incr count($side)
  incr count($kind)
  if {$kind in {vdd vss iovdd iovss}} {
    regexp {_(north|south|east|west)_\d+$} $name -> named_side
    if {$side ne $named_side} {
      fail "$name stands on the $side side"
    }
  } elseif {$kind eq "unknown"} {
    fail "$name is no pad of the pinout"
  } elseif {$side ni [dict get $expected_sides $kind]} {
    fail "$name stands on the $side side"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "$name is not fixed"
  }
}
set signal_count 0
foreach kind {sample output test core_clock} {
  incr signal_count [expr {[info exists count($kind)] ? $count($kind) : 0}]
}
set wanted {vdd 6 vss 6 iovdd 5 iovss 5}
foreach {kind number} $wanted {
  set found [expr {[info exists count($kind)] ? $count($kind) : 0}]
  if {$found != $number} {
    fail "$found $kind pads, not $number"
  }
}
set per_side {vdd {north 2 south 2 east 1 west 1} iovdd {north 1 south 1 east 2 west 1}}
foreach kind {vdd vss iovdd iovss} {
  foreach {side number} [dict get $per_side [string map {vss vdd iovss iovdd} $kind]] {
    set found [expr {[info exists count($kind,$side)] ? $count($kind,$side) : 0}]
    if {$found != $number} {
      fail "$found $kind pads on the $side side, not $number"
    }
  }
}
if {$signal_count != 57} {
  fail "$signal_count signal pads, not 57"
}
if {[llength $pads] / 3 != 79} {
  fail "[expr {[llength $pads] / 3}] pads, not 79"
}
if {[info exists count(south)] && $count(south) != 27} {
  fail "$count(south) pads on the south side, not 27"
}
puts "pads: [expr {[llength $pads] / 3}] in all, $signal_count signal, per side\
  north [expr {$count(north)}] east $count(east) south $count(south) west $count(west)"

# pads that face the keep-out carry supplies
foreach {name side kind} $pads {
  set box [[$block findInst $name] getBBox]
  if {$kind in {vdd vss iovdd iovss}} {
    continue
  }
  if {($side eq "west" && [$box yMin] < $keepout_y1 && [$box yMax] > $core_y)
      || ($side eq "south" && [$box xMin] < $keepout_x1 && [$box xMax] > $core_x)} {
    fail "$name faces the keep-out"
  }
}

# clk_core near the middle of the north side, clk_smp in the middle of the samples
set clock_box [[$block findInst u_pad_clk_core] getBBox]
set clock_centre [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
if {abs($clock_centre - [$die dx] / 2.0) > [$die dx] / 6.0} {
  fail "u_pad_clk_core is not near the middle of the north side"
}
set samples {}
foreach {name side kind} $pads {
  if {$kind eq "sample"} {
    set box [[$block findInst $name] getBBox]
    if {$side eq "west"} {
      set position [$box yMin]
    } else {
      set position [expr {[$die dy] + [$box xMin]}]
    }
    lappend samples [list $name $position]
  }
}
set order [lmap sample [lsort -index 1 -real $samples] {lindex $sample 0}]
set middle [expr {([llength $order] - 1) / 2.0}]
if {abs([lsearch $order u_pad_clk_smp] - $middle) > 1} {
  fail "u_pad_clk_smp is not in the middle of the sample pads"
}

# macros
proc macro_list {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < $core_x || [$box yMin] < $core_y || [$box xMax] > $core_x + $core_width || [$box yMax] > $core_y + $core_height} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box yMin] < $keepout_y1} {
    fail "[$inst getName] stands along the south edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# pins of a macro in R0 face south, in MX north
proc expect_orient {inst orient} {
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient"
  }
}

set core_mid_x [expr {$core_x + $core_width / 2.0}]
set core_top [expr {$core_y + $core_height}]
set observation [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [macro_list $observation_master]]
if {[llength $observation] == 2} {
  lassign $observation upper lower
  expect_orient $upper R0
  expect_orient $lower MX
  if {$core_top - [[$upper getBBox] yMax] > 5 * $dbu} {
    fail "[$upper getName] is not on the north edge"
  }
  foreach inst $observation {
    if {[[$inst getBBox] xMin] > $core_mid_x} {
      fail "[$inst getName] is not in the west half"
    }
  }
} else {
  fail "[llength $observation] observation macros, not 2"
}

set metric [macro_list $metric_master]
set llr [macro_list $llr_master]
if {[llength $metric] == 1 && [llength $llr] == 1} {
  expect_orient $metric R0
  expect_orient $llr MX
  if {[[$metric getBBox] yMin] <= [[$llr getBBox] yMax]} {
    fail "the forward-metric and LLR macros do not face each other across the demodulator"
  }
} else {
  fail "[llength $metric] forward-metric and [llength $llr] LLR macros, not one each"
}

set metal5_supply {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
          lappend metal5_supply $shape
        }
      }
    }
  }
}
set strips [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [macro_list $strip_master]]
if {[llength $strips] == 10} {
  set column_x [[[lindex $strips 0] getBBox] xMax]
  set kinds {}
  foreach {upper lower} $strips {
    expect_orient $upper R0
    expect_orient $lower MX
    foreach inst [list $upper $lower] {
      if {[[$inst getBBox] xMax] != $column_x || $core_x + $core_width - $column_x > 5 * $dbu} {
        fail "[$inst getName] is not in the column on the east edge"
      }
    }
    set channel [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$upper getBBox] xMax] [[$upper getBBox] yMin]]
    foreach shape $metal5_supply {
      if {[overlaps $shape {*}$channel]} {
        fail "a Metal5 supply strap crosses the channel below [$upper getName]"
        break
      }
    }
    set kind [expr {[string match $posterior_pattern [$upper getName]] ? "posterior" : "check"}]
    if {[string match $posterior_pattern [$lower getName]] != ($kind eq "posterior")} {
      fail "[$upper getName] and [$lower getName] are no pair"
    }
    lappend kinds $kind
  }
  if {[lsearch -all $kinds posterior] ni {{1 2} {2 3}}} {
    fail "posterior pairs are not in the middle of the column: $kinds"
  }
} else {
  fail "[llength $strips] decoder strips, not 10"
}

# scan chains, once stitched
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc pad_core_net {port pin} {
  set port_net [[$::block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [net_of [$iterm getInst] $pin]
    }
  }
  return NULL
}

# the stagger group of a flop is the group gate found back up its clock,
# through the test input of a test clock mux
proc stagger_group {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set index [lsearch $::group_gates [$driver getName]]
    if {$index >= 0} {
      return $index
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [net_of $driver CLK]
    } elseif {[$driver findITerm A1] ne "NULL" && [$driver findITerm S] ne "NULL"} {
      set net [net_of $driver A1]
    } elseif {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

proc is_repeater {cell} {
  set signals 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr signals
    }
  }
  return [expr {[[$cell getMaster] isCore] && $signals == 2}]
}

# a chain runs from the scan_in pad through SCD and Q of each flop, and
# through buffers and lockup latches between them, to the scan_out pad; it is
# walked back from scan_out, because a Q net that repair has buffered also
# feeds functional logic
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net that a chain of buffers starts from
proc buffered_from {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc walk_chain {chain} {
  set head [pad_core_net scan_in\[$chain\] p2c]
  set net [pad_core_net scan_out\[$chain\] c2p]
  set flops {}
  while {$net ne "NULL" && $net ne $head && [llength $flops] <= $::scan_flop_count} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set net NULL
      break
    }
    set cell [$driver getInst]
    if {[$cell findITerm SCD] ne "NULL"} {
      set flops [linsert $flops 0 $cell]
      set net [net_of $cell SCD]
    } elseif {[$cell findITerm GATE_N] ne "NULL"} {
      set net [net_of $cell D]
    } elseif {[[$cell getMaster] getName] eq $::scan_out_gate_master && [buffered_from [net_of $cell A]] eq $::test_mode_net} {
      set net [net_of $cell B]
    } elseif {[is_repeater $cell]} {
      set next NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      set net $next
    } else {
      set net NULL
    }
  }
  return [list $flops [expr {$net ne "NULL" && $net eq $head}]]
}

# each scan_out passes an and2 whose other input is test_mode
set test_mode_net [pad_core_net $test_mode_port p2c]

# the swap ties each scan input to the flop's own output, so chains count as stitched once any scan
# input is driven by another cell that is no tie cell
set group_gates {}
set scan_flop_count 0
set spare_flop_count 0
set stitched 0
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [string match $stagger_gate_pattern [$inst getName]]} {
    lappend group_gates [$inst getName]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    set scan_net [net_of $inst SCD]
    set scan_driver [expr {$scan_net eq "NULL" ? "NULL" : [net_driver $scan_net]}]
    set tied [expr {$scan_driver ne "NULL" && [string match sg13g2_tie* [[[$scan_driver getInst] getMaster] getName]]}]
    # spare flops wait off the chains on a tie cell, or unconnected until release 2.0's pool gets its
    # tie nets after routing, and count again once a fix joins them to a chain
    if {($tied || $scan_net eq "NULL") && [string match spare_* [$inst getName]]} {
      incr spare_flop_count
      continue
    }
    incr scan_flop_count
    if {$scan_driver ne "NULL" && [$scan_driver getInst] ne $inst && !$tied} {
      set stitched 1
    }
  }
}
set group_gates [lsort -dictionary $group_gates]

if {!$stitched} {
  puts "scan: $scan_flop_count scan flops, chains not stitched yet, so lengths and groups are not checked"
} else {
  if {[llength $group_gates] != 4} {
    fail "[llength $group_gates] stagger group gates match $stagger_gate_pattern, not 4"
  }
  set on_chains 0
  set lengths {}
  array set chains_in_group {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [walk_chain $chain] flops complete
    if {!$complete} {
      fail "chain $chain does not reach scan_out\[$chain\]"
      continue
    }
    set groups [lsort -unique [lmap flop $flops {stagger_group $flop}]]
    if {[llength $groups] != 1 || $groups eq ""} {
      fail "chain $chain spans stagger groups [join $groups {, }]"
    } else {
      lappend chains_in_group($groups) $chain
    }
    lappend lengths [llength $flops]
    incr on_chains [llength $flops]
    puts "scan: chain $chain has [llength $flops] flops in group $groups"
  }
  if {[llength $lengths] == 8} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.05 * $shortest} {
      fail "chains range from $shortest to $longest flops, more than 5 %"
    }
  }
  foreach group {0 1 2 3} {
    if {![info exists chains_in_group($group)] || [llength $chains_in_group($group)] != 2} {
      fail "stagger group $group does not hold two chains"
    }
  }
  puts "scan: $spare_flop_count spare scan flops off the chains"
  if {$on_chains != $scan_flop_count} {
    fail "$on_chains of $scan_flop_count scan flops are on the chains"
  }
}

if {[llength $failures] > 0} {
  puts "floorplan check: failed for $layout"
  exit 1
}
puts "floorplan check: passed for $layout"
