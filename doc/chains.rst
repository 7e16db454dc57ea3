.. Written by scripts/chain_description.py --rst from the final netlist of release 1.1, run r15-parity-eco-held-wires (build/tofino_parity/6_final.def).

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - group
     - scan_in
     - scan_out
     - length
     - inversions
     - first flop
     - last flop
   * - 0
     - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,084
     - 14
     - ``u_core.u_tone_corr.u_tone_phase.power[13]$_DFF_P_``
     - ``u_core.u_tone_corr.u_tone_phase.power_open$_DFF_PN0_``
   * - 1
     - 0
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,084
     - 14
     - ``u_core.u_tone_corr.u_tone_phase.table_sin[0]$_DFF_P_``
     - ``u_core.u_tone_corr.u_tone_phase.search_index[2]$_DFFE_PN0P_``
   * - 2
     - 1
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,100
     - 2
     - ``u_core.u_burst_sched.slot_channel[2][9]$_DFFE_PN0P_``
     - ``u_core.u_burst_sched.slot_crc_init[3][13]$_DFFE_PN0P_``
   * - 3
     - 1
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,101
     - 10
     - ``u_core.u_burst_sched.frame_crc_init[6]$_DFFE_PN0P_``
     - ``u_core.u_burst_sched.frame_crc_init[14]$_DFFE_PN0P_``
   * - 4
     - 2
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,077
     - 28
     - ``u_core.u_ldpc_dec.u_schedule.scale[0]$_DFFE_PN0P_``
     - ``u_core.u_ldpc_dec.u_schedule.fsm_error$_DFF_PN0_``
   * - 5
     - 2
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,078
     - 6
     - ``u_core.u_ldpc_dec.g_lane[0].u_lane.read_word[2]$_DFFE_PP_``
     - ``u_core.u_ldpc_dec.u_post.demod_read_bank$_DFFE_PN0P_``
   * - 6
     - 3
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,080
     - 2
     - ``u_core.u_bcjr_demod.u_columns.g_column[2].data[120]$_DFFE_PP_``
     - ``u_core.u_pkt_parser.stored_drops[2]$_DFFE_PN0P_``
   * - 7
     - 3
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,082
     - 2
     - ``u_core.u_ldpc_dec.g_lane[13].u_lane.old_min1[0]$_DFFE_PP_``
     - ``u_core.u_pkt_parser.drop_count[2]$_DFF_PN0_``
