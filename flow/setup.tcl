set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [env_or SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set results_dir [env_or RESULTS_DIR $project_dir/build/tofino]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
set sdc_file [env_or SDC_FILE $project_dir/constraints/tofino_func.sdc]
file mkdir $results_dir $reports_dir

set_thread_count [env_or NUM_CORES 8]

set sram_sizes {512x64 256x48 512x16 64x64}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/sg13g2_io.lef
  read_lef $::platform_dir/lef/bondpad_70x70.lef
  foreach size $::sram_sizes {
    read_lef $::sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  }
}

proc read_slow_corner {} {
  read_liberty $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $::platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach size $::sram_sizes {
    read_liberty $::sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  }
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc read_corners {} {
  define_corners slow fast
  foreach {corner cells pads srams} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_io_$pads.lib
    foreach size $::sram_sizes {
      read_liberty -corner $corner $::sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
    }
  }
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.3f ns worst, %.3f ns total; hold %.3f ns worst, %.3f ns total" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
