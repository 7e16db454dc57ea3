set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pads by slot, one pad wide, counted from the west end of the north and south
# rows and from the south end of the east and west rows, with fillers in the
# empty slots

# the kit's IOVdd pad breaks Cnt.b against any following pad but an output, and
# its Vdd pad breaks TV2.b against a following Vdd or IOVdd, so such neighbours
# stand a slot apart, and on the full south row an output follows the IOVdd;
# the six south supplies take the first slots, which face the keep-out
set pad_slots(north) {
   0 u_pad_smp_i_1
   1 u_pad_smp_i_0
   2 u_pad_smp_sop
   4 u_pad_iovss_north_0
   5 u_pad_iovdd_north_0
   8 u_pad_vss_north_0
   9 u_pad_vdd_north_0
  13 u_pad_clk_core
  18 u_pad_vss_north_1
  19 u_pad_vdd_north_1
}

set pad_slots(west) {
   2 u_pad_iovdd_west_0
   4 u_pad_iovss_west_0
   5 u_pad_vss_west_0
   6 u_pad_vdd_west_0
   7 u_pad_smp_valid
   8 u_pad_smp_q_9
   9 u_pad_smp_q_8
  10 u_pad_smp_q_7
  11 u_pad_smp_q_6
  12 u_pad_smp_q_5
  13 u_pad_smp_q_4
  14 u_pad_smp_q_3
  15 u_pad_smp_q_2
  16 u_pad_smp_q_1
  17 u_pad_smp_q_0
  18 u_pad_clk_smp
  19 u_pad_smp_i_9
  20 u_pad_smp_i_8
  21 u_pad_smp_i_7
  22 u_pad_smp_i_6
  23 u_pad_smp_i_5
  24 u_pad_smp_i_4
  25 u_pad_smp_i_3
  26 u_pad_smp_i_2
}

set pad_slots(south) {
   0 u_pad_iovss_south_0
   1 u_pad_vdd_south_0
   2 u_pad_vss_south_0
   3 u_pad_vdd_south_1
   4 u_pad_vss_south_1
   5 u_pad_iovdd_south_0
   6 u_pad_scan_out_0
   7 u_pad_scan_in_0
   8 u_pad_scan_out_1
   9 u_pad_scan_in_1
  10 u_pad_rst_smp_n
  11 u_pad_rst_core_n
  12 u_pad_scan_en
  13 u_pad_scan_out_2
  14 u_pad_scan_in_2
  15 u_pad_scan_out_3
  16 u_pad_scan_in_3
  17 u_pad_scan_out_4
  18 u_pad_scan_in_4
  19 u_pad_scan_out_5
  20 u_pad_scan_in_5
  21 u_pad_scan_out_6
  22 u_pad_scan_in_6
  23 u_pad_scan_out_7
  24 u_pad_scan_in_7
  25 u_pad_rst_out_n
  26 u_pad_test_mode
}

set pad_slots(east) {
   1 u_pad_iovss_east_0
   2 u_pad_iovdd_east_0
   3 u_pad_out_data_0
   4 u_pad_out_data_1
   5 u_pad_out_data_2
   6 u_pad_out_data_3
   7 u_pad_out_data_4
   8 u_pad_out_data_5
   9 u_pad_out_data_6
  10 u_pad_out_data_7
  11 u_pad_out_valid
  12 u_pad_out_sop
  13 u_pad_iovss_east_1
  14 u_pad_iovdd_east_1
  16 u_pad_out_ready
  17 u_pad_clk_out
  19 u_pad_vss_east_0
  20 u_pad_vdd_east_0
}

# pad rows
set corner [$db findMaster $pad_corner_master]
set pad_height [expr {double([$corner getHeight]) / $dbu}]
set bond_pad [$db findMaster $bond_pad_master]
set pad_row_offset [expr {double([$bond_pad getHeight]) / $dbu + $seal_ring_margin}]
set pad_pitch 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set pad_pitch [expr {max($pad_pitch, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
}
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name pad_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_row_offset

# pads by slot
set placed {}
foreach side {north east south west} {
  set row_name IO_[string toupper $side]
  foreach row [$block getRows] {
    if {[$row getName] eq $row_name} {
      break
    }
  }
  if {$side in {north south}} {
    set row_start [expr {double([[$row getBBox] xMin]) / $dbu}]
  } else {
    set row_start [expr {double([[$row getBBox] yMin]) / $dbu}]
  }
  foreach {slot name} $pad_slots($side) {
    if {[$block findInst $name] eq "NULL"} {
      error "pads: $name of the $side side is not in the netlist"
    }
    place_pad -row $row_name -location [expr {$row_start + $slot * $pad_pitch}] $name
    lappend placed $name
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $placed} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pads: no slot for [join $unplaced {, }]"
}
puts "pads: [llength $placed] placed"

# corners, fillers and the ring supplies
place_corners $pad_corner_master
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$pad_filler_masters
}
connect_by_abutment

# bond pads and the chip's ports on them
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset $placed

# each signal port is one pin on the Metal5 shape of its pad's own pin, since signals stay at or below
# Metal5. place_io_terminals puts the pin on TopMetal2 even with -allow_non_top_layer, so the pins are
# made here. supply ports keep the bond pad's TopMetal2 pin
set port_layer [[ord::get_db_tech] findLayer $route_max_layer]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] in $placed && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} {
    error "pads: port [$bterm getName] reaches no pad pin"
  }
  set on_layer 0
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $port_layer} {
        set on_layer 1
      }
    }
  }
  if {!$on_layer} {
    error "pads: the pad pin of [$bterm getName] has no $route_max_layer shape"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$pad_pin getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr signal_ports
}
puts "pads: $signal_ports signal ports on $route_max_layer"

remove_io_rows
