set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# x and y from the core's lower left corner, snapped onto the routing grid
proc place_in_core {name x y orient} {
  set x [expr {floor(($::core_x + $x) / $::track_x_pitch) * $::track_x_pitch}]
  set y [expr {floor(($::core_y + $y) / $::track_y_pitch) * $::track_y_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

proc expect_count {what names count} {
  if {[llength $names] != $count} {
    error "macros: expected $count $what macros, found [llength $names]: $names"
  }
}

# observation pair on the north edge of the west half, pins facing the correlators between them
set observation [macros_of $observation_master]
expect_count observation $observation 2
lassign [master_size $observation_master] observation_width observation_height
set observation_top [expr {$core_height - $observation_height}]
set observation_bottom [expr {$observation_top - $observation_channel - $observation_height}]
place_in_core [lindex $observation 0] $observation_west_margin $observation_top R0
place_in_core [lindex $observation 1] $observation_west_margin $observation_bottom MX

# decoder strips in one column on the east edge, five facing pairs
set posterior [macros_of $strip_master $posterior_pattern]
set check [macros_of $strip_master $check_pattern]
expect_count posterior $posterior 4
expect_count check-state $check 6
lassign [master_size $strip_master] strip_width strip_height
set strip_x [expr {$core_width - $strip_width}]
set pairs [list \
  [lrange $check 0 1] $check_channel $check_channel_blocked \
  [lrange $check 2 3] $check_channel $check_channel_blocked \
  [lrange $posterior 0 1] $posterior_channel $posterior_channel_blocked \
  [lrange $posterior 2 3] $posterior_channel $posterior_channel_blocked \
  [lrange $check 4 5] $check_channel $check_channel_blocked]
set pair_top $core_height
foreach {pair channel blocked} $pairs {
  place_in_core [lindex $pair 0] $strip_x [expr {$pair_top - $strip_height}] R0
  place_in_core [lindex $pair 1] $strip_x [expr {$pair_top - 2 * $strip_height - $channel}] MX
  if {$blocked} {
    set channel_y [expr {$core_y + $pair_top - $strip_height - $channel}]
    create_blockage -soft -region [list [expr {$core_x + $strip_x}] $channel_y \
      [expr {$core_x + $core_width}] [expr {$channel_y + $channel}]]
  }
  set pair_top [expr {$pair_top - 2 * $strip_height - $channel - $strip_back_gap}]
}
set column_bottom [expr {$pair_top + $strip_back_gap}]

# forward metrics above and LLRs below the demodulator, pins toward it
set metric [macros_of $metric_master]
set llr [macros_of $llr_master]
expect_count metric $metric 1
expect_count LLR $llr 1
lassign [master_size $metric_master] metric_width metric_height
lassign [master_size $llr_master] llr_width llr_height
set demod_centre [expr {($strip_x - $decoder_band) / 2.0}]
set metric_y [expr {$observation_bottom - $observation_metric_gap - $metric_height}]
set llr_y [expr {$metric_y - $metric_llr_gap - $llr_height}]
place_in_core $metric [expr {$demod_centre - $metric_width / 2.0}] $metric_y R0
place_in_core $llr [expr {$demod_centre - $llr_width / 2.0}] $llr_y MX

puts "macros: strip column from [format %.1f $column_bottom] um to the core top, decoder band [format %.1f $decoder_band] um wide"
puts "macros: demodulator between y [format %.1f [expr {$llr_y + $llr_height}]] and [format %.1f $metric_y] um"

cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
