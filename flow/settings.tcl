# die and core
set die_side 2800.0
set core_utilization 0.53
set keepout_fraction 0.2
set placement_buffer_allowance 0.06
set core_site CoreSite
set cell_exclude_patterns {sg13g2_fill_* sg13g2_decap_* sg13g2_tap*}

# pad ring
set seal_ring_margin 70.0
set pad_corner_master sg13g2_Corner
set pad_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad_master bondpad_70x70
set bond_pad_offset {5.0 -70.0}

# macros
set observation_master RM_IHPSG13_1P_512x64_c2_bm_bist
set metric_master RM_IHPSG13_1P_256x48_c2_bm_bist
set llr_master RM_IHPSG13_1P_512x16_c2_bm_bist
set strip_master RM_IHPSG13_1P_64x64_c2_bm_bist
set posterior_pattern {*post*}
set check_pattern {*check*}
set observation_west_margin 20.0
set observation_channel 100.0
set check_channel 140.0
set check_channel_blocked 1
set posterior_channel 140.0
set posterior_channel_blocked 1
set strip_back_gap 10.0
set decoder_band 340.0
set observation_metric_gap 40.0
set metric_llr_gap 520.0
set row_halo 2.0

# scan
set scan_exclude_patterns {*shift_phase*}
set scan_enable_port scan_en
set stagger_gate_pattern {*test_ctrl*}
set scan_out_gate_master sg13g2_and2_1
set test_mode_port test_mode

# scan enable tree from its pad, eight loads a buffer as the cells' fanout limit allows, and a
# stronger cell a level up
set scan_enable_fanout 8
set scan_enable_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_root_master sg13g2_buf_16

# power grid
set ring_width 20.0
set ring_spacing 5.0
set ring_core_offset 20.0
set rail_width 0.44
set rail_via_columns 4
set tm1_strap_width 6.0
set tm1_strap_pitch 50.4
set tm2_strap_width 5.0
set tm2_strap_pitch 50.4
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# tracks and layers
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_min_layer Metal2
set route_max_layer Metal5

# placement
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_density 0.62
# repair_design merges tie cells again, within the fanout limit, only if they were split with no separation
set tie_separation 0.0

# clock roots and port registers
set core_clock_port clk_core
set group_gate_master sg13g2_slgcp_1
set clock_root_inset 12.0
set sample_clock_port clk_smp
set sample_region_patterns {*u_smp_capture.* *u_sample_fifo.* *u_mux_sample*}
set sample_region_size {360.0 320.0}
set output_pad_patterns {u_pad_out_data_* u_pad_out_valid u_pad_out_sop}
set output_region_patterns {*u_out_framer.u_serializer.* *u_mux_output*}
set output_region_depth 160.0

# clock tree and its repair
set cts_cluster_size 8
# forty rows, the shortest step that the tree builder takes
set cts_buffer_distance 151.2
set cts_max_skew 0.1
set hold_margin 0.1

# tester ports behind the clock tree
set tester_hold_ports {rst_core_n rst_smp_n rst_out_n scan_en scan_in[*] smp_i[*] smp_q[*] smp_valid smp_sop out_ready}
set tester_reset_ports {rst_core_n rst_smp_n rst_out_n}
# routing and its hold repair take about 0.2 ns off these paths after the tree is built. the sample
# inputs get less, because their chains also eat into the 4.5 ns input delay of the functional mode
set port_hold_margins {smp_* 0.2 * 0.4}
# the long cell while a corner misses by more than its delay there, then the short one, so that the
# sample inputs keep their functional setup slack at the slow corner
set port_delay_long sg13g2_dlygate4sd3_1
set port_delay_short sg13g2_dlygate4sd1_1
set port_delay_step {slow 0.65 fast 0.3}
set port_delay_limit 12
# the test mode and scan enable trees are constant under case analysis, where repair leaves them alone
# and setup repair takes their buffers out. they are repaired last with both pins free, to a margin that
# covers the extracted wires (the SRAM outputs read 79 fF against their 64 fF limit)
set test_slew_margin 20
set test_cap_margin 25

# routing
# metal2 keeps 60 % of its tracks for the global router, because at 35 % the lane band
# beside the posterior strips overflowed by 169 tracks
set route_layer_adjustments {Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_limit -0.1
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco
set extraction_rules IHP_rcx_patterns.rules
# the shift phase counter sits on the root of clk_core, balanced against the group trees by the tree
# builder on estimated wires. on extracted wires its clock chain is shortened when it arrives more than
# this step after the mean of the other core sinks
set phase_clock_pattern {*u_test_ctrl.shift_phase*}
set phase_clock_tolerance 0.08
set eco_setup_margin 0.05
# the tester ports on extracted wires, timed as sign-off times them
set eco_port_hold_margins {* 0.2}
# hold in the test modes on extracted wires, above the sign-off's fast wires
set test_hold_margin 0.05

# finishing
set fill_margin 40.0
# the seal ring's corners step 4 x 4.2 um into the die from its inner edge at
# 36.4 um, to 53.2 um, and TopMetal fill keeps 3 um from them
set fill_corner 56.2
set fill_tile 200.0
set fill_density 0.45
set feol_fill_spacing 1.1
set metal_fill_spacing 0.43
set pad_fill_spacing 7.0
