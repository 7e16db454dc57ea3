source [file join [file dirname [info script]] setup.tcl]

set layout [env_or HANDOFF_LAYOUT $results_dir/6_final.odb]
set handoff_dir [env_or HANDOFF_DIR $results_dir/handoff]

# the kit's extraction rules hold a single model, so the slow and fast corners scale its capacitance by
# 1.12 and 0.88, as sign-off does. resistance stays as extracted
set corners {
  slow    {name slow_1p08V_125C cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C capacitance 1.12 io_volts 3.0}
  typical {name typ_1p20V_25C cells typ_1p20V_25C pads typ_1p2V_3p3V_25C srams typ_1p20V_25C capacitance 1.0 io_volts 3.3}
  fast    {name fast_1p32V_m40C cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C capacitance 0.88 io_volts 3.6}
}
set corner [dict get $corners [env_or HANDOFF_CORNER slow]]
set name [dict get $corner name]

# one corner a session, since with several loaded every view takes the slow clock-to-output
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner cells].lib
read_liberty $platform_dir/lib/sg13g2_io_[dict get $corner pads].lib
foreach size $sram_sizes {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $corner srams].lib
}
if {[file extension $layout] eq ".def"} {
  read_physical_views
  read_def $layout
} else {
  read_db $layout
}
set top [[ord::get_db_block] getName]

# a driving cell would go into every arc of the view, so the functional constraints are read without one
set model_sdc $reports_dir/handoff_$name.sdc
set source [open $handoff_dir/${top}_func.sdc]
set copy [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics
# sign-off's extraction leaves the metal fill out, which adds about 2.6 % of wire capacitance at slow,
# so the views leave it out too
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
set spef $handoff_dir/${top}_$name.spef
define_process_corner -ext_model_index 0 $name
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# a signal port net has no routed wire, as its pad pin touches the bond pad pin, so it is left out of
# the SPEF to match sign-off. its load is then the pins' Liberty capacitance and the board load of the
# constraints, which covers the bond pad and the package
set wired {}
set bare_ports 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    lappend wired [$net getName]
  } elseif {[llength [$net getBTerms]] > 0} {
    incr bare_ports
  }
}
write_spef -nets $wired $spef
set scale [dict get $corner capacitance]
if {$scale != 1.0} {
  exec sed -i -E "1,40s/^\\*C_UNIT +1 +(\[A-Z\]+)\$/*C_UNIT $scale \\1/" $spef
}
read_spef $spef

report_checks -path_delay min_max -fields {slew cap fanout} -digits 3 > $reports_dir/handoff_$name.rpt
puts "handoff $name: [llength $wired] nets with wire in the SPEF, $bare_ports port nets without wire left out"
puts [format "handoff %s: setup %.3f ns worst, %.3f ns total; hold %.3f ns worst, %.3f ns total" $name \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# timing view
# the view gives IOVDD the core voltage, so the pad supply is set from the pad library of the corner
set view $handoff_dir/${top}_$name.lib
write_timing_model -library_name ${top}_$name -cell_name $top $view
set io_volts [dict get $corner io_volts]
exec sed -i "s/voltage_map(\"IOVDD\", *\[0-9.\]*)/voltage_map(\"IOVDD\", $io_volts)/" $view
