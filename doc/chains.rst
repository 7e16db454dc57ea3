.. Written by scripts/chain_description.py --rst from the final layout of run r06 (build/tofino/6_final.def, sha256 1bb94a20).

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
     - 1,066
     - 14
     - ``u_core.u_tone_corr.u_tone_phase.strong_power[22]$_DFF_P_``
     - ``u_core.u_ctrl_regs.crc_init[11]$_DFFE_PN1P_``
   * - 1
     - 0
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,066
     - 6
     - ``u_core.u_tone_corr.u_tone_phase.search_index[1]$_DFFE_PN0P_``
     - ``u_core.u_tone_corr.u_tone_phase.search_index[2]$_DFFE_PN0P_``
   * - 2
     - 1
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,100
     - 14
     - ``u_core.u_bcjr_demod.u_llr.llr[6]$_DFF_P_``
     - ``u_core.u_bcjr_demod.u_offset.walk[4]$_DFF_PN0_``
   * - 3
     - 1
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,101
     - 6
     - ``u_core.u_burst_sched.frame_crc_init[8]$_DFFE_PN0P_``
     - ``u_core.u_burst_sched.frame_crc_init[11]$_DFFE_PN0P_``
   * - 4
     - 2
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,077
     - 28
     - ``u_core.u_ldpc_dec.u_schedule.region[0]$_DFFE_PN0P_``
     - ``u_core.u_ldpc_dec.u_schedule.region[1]$_DFFE_PN0P_``
   * - 5
     - 2
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,078
     - 8
     - ``u_core.u_bcjr_demod.u_columns.g_column[1].data[106]$_DFFE_PP_``
     - ``u_core.u_ldpc_dec.u_schedule.fsm_error$_DFF_PN0_``
   * - 6
     - 3
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,081
     - 4
     - ``u_core.u_pkt_parser.drop_count[1]$_DFF_PN0_``
     - ``u_core.u_pkt_parser.stored_drops[2]$_DFFE_PN0P_``
   * - 7
     - 3
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,081
     - 0
     - ``u_core.u_out_framer.u_serializer.out_valid$_DFFE_PN0P_``
     - ``u_core.u_ldpc_dec.g_lane[12].u_lane.min2[6]$_DFFE_PP_``
