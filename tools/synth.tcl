set top $::env(TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads would otherwise serve as buffers, and the layout flow swaps in the scan flops. The platform bars the
# rest, and the instantiated sg13g2_slgcp_1 gates stay all the same.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers keep the rtl's names and values, which the sign-off rtl check follows register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay visible in the netlist names for the cell report
set_keep_hierarchy -all -across

read_rtl -top $top {*}$argv
read_sdc $::env(SDC)

# the clock gate and clock mux wrappers hold their kit cell as u_cell, and an always-open gate would otherwise fold into its clock
set_dont_touch [get_cells -hierarchical u_cell]

# scan inputs have no load until the chains are stitched, and their pads must stay for the pad ring
set_dont_touch [get_cells u_pad_*]

# High effort also builds at the default effort and keeps the better netlist. On this design that gained up
# to 8% of the period by the tool's estimate, for about four times the run time (30 s).
synthesize -effort high -stages $out/synth_stages

report_results > $out/synth_results.txt

# cells by unit
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro]} {
    dict set flops [get_full_name $cell] 1
  }
}
set units [dict create]
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit [lindex $path 0]
  if {$unit eq "u_core" && [llength $path] > 2} {
    set unit [lindex $path 1]
  } elseif {[llength $path] == 1} {
    set unit "(pads and ties)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells registers area
  dict set units $unit [list [incr cells] [expr {$registers + [dict exists $flops [get_full_name $cell]]}] [expr {$area + [get_property $cell area]}]]
}
set report [open $out/synth_cells.txt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops area_um2]
set total {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-24s %8d %8d %12.1f" $unit {*}[dict get $units $unit]]
  set total [lmap sum $total part [dict get $units $unit] {expr {$sum + $part}}]
}
puts $report [format "%-24s %8d %8d %12.1f\n" total {*}$total]
close $report
report_cell_usage >> $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
