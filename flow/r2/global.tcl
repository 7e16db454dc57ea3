source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/r2/settings.tcl
read_slow_corner
read_db $results_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_min_layer-$route_max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pad_of_port {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "place: no pad on port $port"
}

proc instances_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc fence {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  $region setRegionType INCLUSIVE
  set members [instances_matching $patterns]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "place: %d cells fenced in %s at (%.1f %.1f %.1f %.1f)" [llength $members] $name {*}$box]
}

# group gates in one row just inside the core below the clk_core pad, so that
# the four group trees start from the same edge
set clock_pad_box [[pad_of_port $core_clock_port] getBBox]
set entry_x [expr {([$clock_pad_box xMin] + [$clock_pad_box xMax]) / 2}]
set group_gates [lsort -dictionary [lmap inst [instances_matching $stagger_gate_pattern] {
  if {[[$inst getMaster] getName] ne $group_gate_master} continue
  $inst getName
}]]
if {[llength $group_gates] != 4} {
  error "place: [llength $group_gates] stagger group gates, not 4"
}
set gate_width [[[ord::get_db] findMaster $group_gate_master] getWidth]
set gate_y [expr {[$core yMax] - round($clock_root_inset * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] <= $gate_y && [$row_box yMax] > $gate_y} {
    set gate_row $row
  }
}
set site_width [[$gate_row getSite] getWidth]
set gate_x [expr {$entry_x - 2 * $gate_width}]
set gate_x [expr {[[$gate_row getBBox] xMin] + ($gate_x - [[$gate_row getBBox] xMin]) / $site_width * $site_width}]
foreach name $group_gates {
  set inst [$block findInst $name]
  $inst setOrient [$gate_row getOrient]
  $inst setLocation $gate_x [[$gate_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set gate_x [expr {$gate_x + $gate_width}]
}
puts "place: group gates at ([expr {double($entry_x) / $dbu}], [expr {double([[$gate_row getBBox] yMin]) / $dbu}])"

# sample capture and its clock mux beside the clk_smp pad
set sample_pad_box [[pad_of_port $sample_clock_port] getBBox]
set sample_y [expr {double([$sample_pad_box yMin] + [$sample_pad_box yMax]) / 2 / $dbu}]
lassign $sample_region_size sample_width sample_height
set core_x0 [expr {double([$core xMin]) / $dbu}]
fence sample_capture [list $core_x0 [expr {$sample_y - $sample_height / 2}] \
  [expr {$core_x0 + $sample_width}] [expr {$sample_y + $sample_height / 2}]] $sample_region_patterns

# serializer and its clock mux beside the output pads
set output_y0 Inf
set output_y1 -Inf
foreach pad [instances_matching $output_pad_patterns] {
  set output_y0 [expr {min($output_y0, double([[$pad getBBox] yMin]) / $dbu)}]
  set output_y1 [expr {max($output_y1, double([[$pad getBBox] yMax]) / $dbu)}]
}
set core_x1 [expr {double([$core xMax]) / $dbu}]
fence serializer [list [expr {$core_x1 - $output_region_depth}] $output_y0 $core_x1 $output_y1] $output_region_patterns

# timing-driven mode is left off, which the stock flow needs for scan on this kit
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable.tcl

write_stage 3_global
