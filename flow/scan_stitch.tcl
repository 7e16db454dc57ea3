set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# every chain ends on a core-domain flop that is no synchronizer's first stage,
# because a first stage would get a second load, which the crossings check fails
set first_stage_pattern {*.stage1*}

# a window of 40 flops keeps the reordering to a few seconds a chain
set reorder_window 40

# a hop between two clock-gate branches counts 100 um longer, so that chains
# cross branches less often and the skew between them costs fewer hold buffers
set branch_penalty [expr {100 * $dbu}]

proc pad_iterm {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "scan stitch: no pad on $port"
}

proc pin_point {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {a b} {
  set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  if {[llength $a] > 2 && [llength $b] > 2 && [lindex $a 2] ne [lindex $b 2]} {
    incr length $::branch_penalty
  }
  return $length
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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

# group of a clock net, found back up the tree to a group gate, through the
# test input (A1) of a clock mux, since test_mode selects it
proc clock_group {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists ::net_group($name)]} {
    return $::net_group($name)
  }
  set group ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set index [lsearch -exact $::group_gates [$driver getName]]
    if {$index >= 0} {
      set group $index
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
      set group [clock_group [[$driver findITerm CLK] getNet]]
    } elseif {[$driver findITerm A1] ne "NULL" && [$driver findITerm S] ne "NULL"} {
      set group [clock_group [[$driver findITerm A1] getNet]]
    } elseif {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set group [clock_group [$iterm getNet]]
        }
      }
    }
  }
  set ::net_group($name) $group
  return $group
}

# nearest clock gate or clock mux above a flop
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# flops of the sample and output domains hang below a test clock mux
proc behind_clock_mux {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [lsearch -exact $::group_gates [$driver getName]] >= 0} {
      return 0
    }
    if {[$driver findITerm A1] ne "NULL" && [$driver findITerm S] ne "NULL"} {
      return 1
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return 0
    }
  }
  return 0
}

# position of a point along a closed Moore curve over a square of 2^order
# cells, whose four quadrants are Hilbert curves that start and end on the
# vertical centre line
proc moore_index {x y order} {
  set side [expr {1 << $order}]
  set half [expr {$side >> 1}]
  set east [expr {$x >= $half}]
  set north [expr {$y >= $half}]
  set u [expr {$x % $half}]
  set v [expr {$y % $half}]
  if {!$east} {
    set quadrant [expr {$north ? 1 : 0}]
    set hx $v
    set hy [expr {$half - 1 - $u}]
  } else {
    set quadrant [expr {$north ? 2 : 3}]
    set hx [expr {$half - 1 - $v}]
    set hy $u
  }
  set index 0
  for {set s [expr {$half >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($hx & $s) > 0}]
    set ry [expr {($hy & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set hx [expr {$half - 1 - $hx}]
        set hy [expr {$half - 1 - $hy}]
      }
      lassign [list $hy $hx] hx hy
    }
  }
  return [expr {$quadrant * $half * $half + $index}]
}

# a flop whose reset pin is tied holds an unknown value after reset, so chains
# end on flops with a reset where they have one and the first unload bit after
# a reset is known
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

proc reset_end {flop} {
  return [expr {![string match $::first_stage_pattern [$flop getName]] && ![behind_clock_mux $flop] && [has_reset $flop]}]
}

# shift order of one chain from its scan_in pin to its scan_out pin: a closed
# curve through the flops, opened between the two neighbours nearest the pads
# whose second may end the chain, then shortened by reversing stretches
# between them
proc chain_order {flops in_point out_point} {
  set points {}
  set can_end {}
  set reset_ends 0
  foreach flop $flops {
    set core_end [expr {![string match $::first_stage_pattern [$flop getName]] && ![behind_clock_mux $flop]}]
    set reset_end [expr {$core_end && [has_reset $flop]}]
    lappend can_end [list $core_end $reset_end]
    incr reset_ends $reset_end
  }

  # a chain without a reset flop, even after borrowing from its sibling, ends on any core flop
  set rule [expr {$reset_ends > 0 ? 1 : 0}]
  set can_end [lmap pair $can_end {lindex $pair $rule}]
  if {$reset_ends == 0} {
    puts "scan stitch: no flop with a reset in this chain, so scan_out follows a flop without one"
  }

  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [clock_branch $flop]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0) + 1}]
  set curve_order 10
  set cells [expr {1 << $curve_order}]
  set keyed {}
  set index 0
  foreach point $points {
    set cell_x [expr {([lindex $point 0] - $x0) * $cells / $span}]
    set cell_y [expr {([lindex $point 1] - $y0) * $cells / $span}]
    lappend keyed [list [moore_index $cell_x $cell_y $curve_order] $index]
    incr index
  }
  set loop [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  set count [llength $loop]
  set best_cost ""
  set cut 0
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $can_end [lindex $loop $i]]} {
      continue
    }
    set last [lindex $points [lindex $loop $i]]
    set first [lindex $points [lindex $loop [expr {($i + 1) % $count}]]]
    set cost [expr {[distance $out_point $last] + [distance $in_point $first]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set cut $i
    }
  }
  if {$best_cost eq ""} {
    error "scan stitch: a chain holds no core domain flop to end on"
  }
  set path [concat [lrange $loop [expr {$cut + 1}] end] [lrange $loop 0 $cut]]

  # the flops next to the pads stay at the ends while the path is shortened
  set last_index [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 6} {incr pass} {
    set gain 0
    for {set i 0} {$i < $last_index - 2} {incr i} {
      set a [lindex $points [lindex $path $i]]
      set b [lindex $points [lindex $path [expr {$i + 1}]]]
      set ab [distance $a $b]
      set end [expr {min($i + $::reorder_window, $last_index - 1)}]
      for {set j [expr {$i + 2}]} {$j <= $end} {incr j} {
        set c [lindex $points [lindex $path $j]]
        set d [lindex $points [lindex $path [expr {$j + 1}]]]
        set delta [expr {[distance $a $c] + [distance $b $d] - $ab - [distance $c $d]}]
        if {$delta < 0} {
          for {set low [expr {$i + 1}]; set high $j} {$low < $high} {incr low; incr high -1} {
            set swap [lindex $path $low]
            lset path $low [lindex $path $high]
            lset path $high $swap
          }
          incr gain [expr {-$delta}]
          set b [lindex $points [lindex $path [expr {$i + 1}]]]
          set ab [distance $a $b]
        }
      }
    }
    if {$gain == 0} {
      break
    }
  }
  return [lmap index $path {lindex $flops $index}]
}

# group gates and the group of every scan flop
set group_gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [string match $stagger_gate_pattern [$inst getName]]} {
    lappend group_gates [$inst getName]
  }
}
set group_gates [lsort -dictionary $group_gates]
if {[llength $group_gates] != 4} {
  error "scan stitch: [llength $group_gates] group gates match $stagger_gate_pattern, not 4"
}

array set net_group {}
array set group_flops {0 {} 1 {} 2 {} 3 {}}
set lost {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group eq ""} {
    lappend lost [$inst getName]
  } else {
    lappend group_flops($group) $inst
  }
}
if {[llength $lost] > 0} {
  error "scan stitch: [llength $lost] scan flops reach no group gate, first [lindex $lost 0]"
}

set flop_count 0
foreach group {0 1 2 3} {
  incr flop_count [llength $group_flops($group)]
}
foreach group {0 1 2 3} {
  set size [llength $group_flops($group)]
  puts [format "scan stitch: group %d (%s) holds %d flops, %.1f %% of %d" $group [lindex $group_gates $group] \
    $size [expr {100.0 * $size / $flop_count}] $flop_count]
}

# outside test mode a gate on test_mode holds each scan_out low, because a
# chain of lane flops has no reset and would leave its pad unknown after reset
set test_mode_net [[pad_iterm $test_mode_port p2c] getNet]
set scan_out_gate [[ord::get_db] findMaster $scan_out_gate_master]
set core [$block getCoreArea]

# each group is split at its median x, and the west half goes to the chain
# whose pads lie further west
set lengths {}
set total_wire 0
for {set group 0} {$group < 4} {incr group} {
  set chains [list [expr {2 * $group}] [expr {2 * $group + 1}]]
  foreach chain $chains {
    set in_iterm($chain) [pad_iterm scan_in\[$chain\] p2c]
    set out_iterm($chain) [pad_iterm scan_out\[$chain\] c2p]
    set in_point($chain) [pin_point $in_iterm($chain)]
    set out_point($chain) [pin_point $out_iterm($chain)]
    set pad_x($chain) [expr {[lindex $in_point($chain) 0] + [lindex $out_point($chain) 0]}]
  }
  set chains [lsort -command {apply {{a b} {expr {$::pad_x($a) - $::pad_x($b)}}}} $chains]

  set keyed {}
  foreach flop $group_flops($group) {
    set box [$flop getBBox]
    lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $flop]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set west_count [expr {[llength $sorted] / 2}]
  set members([lindex $chains 0]) [lrange $sorted 0 [expr {$west_count - 1}]]
  set members([lindex $chains 1]) [lrange $sorted $west_count end]

  # a chain of lane flops alone takes its sibling's reset flop nearest to its scan_out pad, so that
  # it can end on a flop with a reset too
  foreach chain $chains other [lreverse $chains] {
    if {[llength [lsearch -all -inline -not [lmap flop $members($chain) {reset_end $flop}] 0]] > 0} {
      continue
    }
    set nearest ""
    set nearest_distance Inf
    foreach flop $members($other) {
      if {[reset_end $flop]} {
        set flop_distance [distance [pin_point [$flop findITerm Q]] $out_point($chain)]
        if {$flop_distance < $nearest_distance} {
          set nearest $flop
          set nearest_distance $flop_distance
        }
      }
    }
    if {$nearest ne ""} {
      set index [lsearch -exact $members($other) $nearest]
      set members($other) [lreplace $members($other) $index $index]
      lappend members($chain) $nearest
      puts "scan stitch: chain $chain takes [string map {\\ {}} [$nearest getName]] from chain $other to end on it"
    }
  }

  foreach chain $chains {
    set order [chain_order $members($chain) $in_point($chain) $out_point($chain)]

    set last_flop [lindex $order end]

    set source [$in_iterm($chain) getNet]
    set previous $in_point($chain)
    set wire 0
    foreach flop $order {
      set scan_pin [$flop findITerm SCD]
      $scan_pin disconnect
      $scan_pin connect $source
      set source [[$flop findITerm Q] getNet]
      set point [pin_point $scan_pin]
      incr wire [distance $previous $point]
      set previous $point
    }

    # the scan_out gate takes the last flop in place of its tie cell
    set tie_net [$out_iterm($chain) getNet]
    $out_iterm($chain) disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [driver_of $tie_net]
      if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    set gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$chain]
    set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $test_mode_net
    [$gate findITerm B] connect $source
    [$gate findITerm X] connect $gate_net
    $out_iterm($chain) connect $gate_net
    lassign $out_point($chain) gate_x gate_y
    $gate setLocation [expr {min(max($gate_x, [$core xMin]), [$core xMax] - [$scan_out_gate getWidth])}] \
      [expr {min(max($gate_y, [$core yMin]), [$core yMax] - [$scan_out_gate getHeight])}]
    $gate setPlacementStatus PLACED
    incr wire [distance $previous $out_point($chain)]

    lappend lengths [llength $order]
    set total_wire [expr {$total_wire + $wire}]
    puts [format "scan stitch: chain %d in group %d, %d flops, %.2f mm from scan_in\[%d\] to scan_out\[%d\], last %s" \
      $chain $group [llength $order] [expr {$wire / 1000.0 / $dbu}] $chain $chain [string map {\\ {}} [$last_flop getName]]]
  }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan stitch: %d flops on %d chains of %d to %d, %.1f %% apart, %.1f mm of chain wire" $flop_count \
  $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] [expr {$total_wire / 1000.0 / $dbu}]]
if {$longest > 1.05 * $shortest} {
  puts "scan stitch: the groups give chains more than 5 % apart, so the group table of tofino_core must change"
}
