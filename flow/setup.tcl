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

# shift and capture time the tester ports against clk_core at its pin. this view puts the functional
# constraints into that state, so hold and removal on the ports read as the test modes give them
proc test_view {} {
  set_case_analysis 1 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports $::tester_reset_ports]
  set_input_delay -clock clk_core -min 0.0 [get_ports $::tester_hold_ports]
}

# hold of the test modes inside the core, which the functional constraints leave untimed on the scan
# paths. the tester ports are left out, since their delay chains are sized for both modes and a hold
# cell there would take the sample inputs' functional setup slack
proc repair_test_hold {margin} {
  test_view
  set_false_path -hold -from [get_ports $::tester_hold_ports]
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from [get_ports $::tester_hold_ports]
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# sign-off reads one extraction with its capacitance scaled by 1.12 at the slow corner and 0.88 at the
# fast one, and the timer counts couplings as ground, so the flow reads its extracted wires that way
proc read_extracted_corners {name} {
  extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules
  set spef $::reports_dir/$name.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::reports_dir/${name}_$corner.spef
    exec sed -E "1,40s/^\\*C_UNIT +1 +(\[A-Z\]+)\$/*C_UNIT $scale \\1/" $spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $spef
}

proc port_hold_slack {port corner} {
  set paths [find_timing_paths -from $port -path_delay min -scene $corner]
  if {[llength $paths] == 0} {
    return Inf
  }
  return [get_property [lindex $paths 0] slack]
}

# one delay cell a round behind each tester pad whose hold misses its margin at either corner
proc grow_port_delays {stage margins estimate} {
  set core [$::block getCoreArea]
  set chains [dict create]
  foreach port [get_ports $::tester_hold_ports] {
    set name [get_full_name $port]
    foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    set box [[$pad findITerm p2c] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($::dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($::dbu)}]
    foreach {pattern margin} $margins {
      if {[string match $pattern $name]} {
        break
      }
    }
    dict set chains $name [dict create pad $pad location [list $x $y] margin $margin cells {}]
  }
  set delay_cells {}
  for {set round 1} {$round <= $::port_delay_limit} {incr round} {
    set short [dict create]
    dict for {name chain} $chains {
      set master {}
      foreach corner {slow fast} {
        set missing [expr {[dict get $chain margin] - [port_hold_slack [get_ports $name] $corner]}]
        if {$missing > [dict get $::port_delay_step $corner]} {
          set master $::port_delay_long
        } elseif {$missing > 0.0 && $master eq {}} {
          set master $::port_delay_short
        }
      }
      if {$master ne {}} {
        dict set short $name $master
      }
    }
    if {[dict size $short] == 0} {
      break
    }
    dict for {name master} $short {
      set pad [dict get $chains $name pad]
      set net [[$pad findITerm p2c] getNet]
      set cell [insert_buffer -buffer_cell $master -net [$net getName] \
        -location [dict get $chains $name location] -buffer_name port_delay -net_name port_delay]
      lappend delay_cells $cell
      dict with chains $name {
        lappend cells $cell
      }
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  set_dont_touch $delay_cells
  dict for {name chain} $chains {
    puts [format "%s: %s gets %d delay cells, hold %.3f ns slow, %.3f ns fast" $stage $name [llength [dict get $chain cells]] \
      [port_hold_slack [get_ports $name] slow] [port_hold_slack [get_ports $name] fast]]
  }
  puts "$stage: [llength $delay_cells] delay cells on [dict size $chains] tester ports"
}
