source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/r2/settings.tcl
read_physical_views
read_slow_corner

read_verilog [env_or SYNTH_NETLIST_FILES $results_dir/synth.v]
link_design tofino

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/scan_swap.tcl

# a tie cell for every load, so that macro tie-offs do not share one far net
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

# core size from the netlist
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master isCore]} {
    set excluded 0
    foreach pattern $cell_exclude_patterns {
      if {[string match $pattern [$master getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $core_site] ne "NULL"} {
    set site [$lib findSite $core_site]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die and pad ring are those of release 1.0, whose netlist sized the core, and they leave no room
# for a larger one. Release 2.0 keeps that core, so its area shows up as utilization instead.
set core_side $release_core_side
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]
set keepout_side [expr {ceil($core_width * $keepout_fraction / $row_height) * $row_height}]
set core_x [expr {round(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]
set placed_cell_area [expr {$cell_area * (1.0 + $placement_buffer_allowance)}]

puts [format "core sizing: standard cells %.0f um2 in %d instances, %.0f um2 with %.0f %% for placement buffers" \
  $cell_area $cell_count $placed_cell_area [expr {100.0 * $placement_buffer_allowance}]]
puts [format "core sizing: macros %.0f um2 in %d instances" $macro_area $macro_count]
puts [format "core sizing: side %.2f um from release 1.0, %.2f um by the netlist" $core_side \
  [expr {sqrt(($placed_cell_area + $macro_area) / ($core_utilization * (1.0 - $keepout_fraction ** 2)))}]]
puts [format "core sizing: core %.2f x %.2f um at (%.2f, %.2f), keep-out %.2f um square" \
  $core_width $core_height $core_x $core_y $keepout_side]
puts [format "core sizing: utilization %.2f %% after placement, %.2f %% now" \
  [expr {100.0 * ($placed_cell_area + $macro_area) / ($core_width * $core_height - $keepout_side ** 2)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_side ** 2)}]]

# synthesis buffers some constants, so that one tie net runs through a buffer to loads across the core
# (the four group gates' test enables and a flop far off among them). the loads go back to the tie net,
# and each then gets its own tie cell
set tie_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set tie_net [$input getNet]
  set load_net [$output getNet]
  if {$tie_net eq "NULL" || $load_net eq "NULL" || [llength [$load_net getBTerms]] > 0} {
    continue
  }
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  foreach iterm [$load_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $load_net
  incr tie_buffers
}
puts "floorplan: $tie_buffers buffers behind tie cells taken out"
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# keep-out for the process monitor
set keepout [list $core_x $core_y [expr {$core_x + $keepout_side}] [expr {$core_y + $keepout_side}]]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer $signal_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# rows beside the keep-out start at its east edge, and so does the row on top
# of it, whose lower rail would lie on the blocked Metal1
set keepout_east [lindex $keepout_dbu 2]
set keepout_north [lindex $keepout_dbu 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_north || [$box xMin] >= $keepout_east} {
    continue
  }
  set site_step [$row getSpacing]
  set skipped [expr {int(ceil(double($keepout_east - [$box xMin]) / $site_step))}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - $skipped}]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [expr {[lindex $origin 0] + $skipped * $site_step}] [lindex $origin 1] \
    $orient HORIZONTAL $sites $site_step
}

# supply pins of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source $flow_dir/pads.tcl
source $flow_dir/macros.tcl
source $flow_dir/power.tcl

write_stage 2_floorplan
