source [file join [file dirname [info script]] setup.tcl]
read_db $results_dir/5_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# metal fill
set die [$block getDieArea]
set fill_area [list $fill_margin $fill_margin [expr {double([$die xMax]) / $dbu - $fill_margin}] \
  [expr {double([$die yMax]) / $dbu - $fill_margin}]]
density_fill -rules $platform_dir/fill.json -area $fill_area

# the fill area is a rectangle, so its corners reach into the seal ring's stepped corners
set corner [expr {round($fill_corner * $dbu)}]
set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {([$rect xMin] < [$die xMin] + $corner || [$rect xMax] > [$die xMax] - $corner) &&
      ([$rect yMin] < [$die yMin] + $corner || [$rect yMax] > [$die yMax] - $corner)} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "finish: $removed fill shapes removed at the die corners"
write_stage 6_final

# gds: the kit's seal ring, then the cells' layouts with the Activ, GatPoly and metal fill
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit_klayout
set seal_gds $results_dir/6_final_sealring.gds
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/sealring.py \
  -rd width=[expr {double([$die dx]) / $dbu}] -rd height=[expr {double([$die dy]) / $dbu}] \
  -rd output=$seal_gds >@ stdout 2>@ stderr

set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach size $sram_sizes {
  lappend lef_files $sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  lappend cell_gds $sram_dir/gds/RM_IHPSG13_1P_${size}_c2_bm_bist.gds
}
exec klayout -zz -r $flow_dir/merge_gds.py -rd top_name=[$block getName] -rd def_file=$results_dir/6_final.def \
  -rd gds_file=$results_dir/6_final.gds -rd map_file=$platform_dir/sg13g2.map -rd lef_files=[join $lef_files] \
  -rd cell_gds=[join $cell_gds] -rd seal_file=$seal_gds -rd fill_margin=$fill_margin -rd fill_tile=$fill_tile \
  -rd fill_density=$fill_density -rd feol_spacing=$feol_fill_spacing -rd metal_spacing=$metal_fill_spacing \
  -rd pad_spacing=$pad_fill_spacing -rd keepout_box=[join $keepout] >@ stdout 2>@ stderr
file delete $seal_gds
puts "finish: $results_dir/6_final.gds"
