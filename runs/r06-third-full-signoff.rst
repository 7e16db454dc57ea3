r06: closure round and the third whole sign-off
===============================================

The second whole run (on commit fc7e4ad, figures in ``runs/signoff.csv`` at
that commit) carried the closure changes of that commit: signal ports on one
Metal5 pin of each pad, delay chains behind the 27 tester inputs, and repair
on extracted wires in the ECO stage. It passed 26 checks and failed three:

.. list-table::
   :header-rows: 1

   * - figure
     - first run (r04)
     - second run
   * - setup slack, func, slow
     - -0.066 ns
     - +0.291 ns
   * - worst hold or removal, shift and capture
     - -2.47 ns
     - +0.037 ns
   * - failing slack items
     - 13 of 63
     - 0 of 63
   * - routing
     - 2 of 6 failing (DRT-0302, ports on TopMetal2)
     - 0 of 6 failing
   * - LVS
     - pass
     - pass
   * - DRC markers
     - 242,119
     - 110,220

Its rtl check still failed on 962 registers of the demodulator, its
four-state run of the final netlist (``make fourstate``) left ``out_data``
unknown in the payload, and six of its scan chains ended on flip-flops
without a reset, so ``scan_out`` was unknown after reset. The payload came from
unwritten check-state memory whose sign bits reached a message of zero
magnitude on the first pass; an empty check state now clears that sign. The
chains now end on a flop with a reset where the chain has one.

The third run, on commit ddb19b6, passed on the rtl check once the
demodulator was listed under retimed registers, as both equivalence runs
prove the netlists equal to the RTL (29,813 compare points, 147 on random
cycles). Its slack check failed on one new path: chain 7 now starts on an
output-domain flop, and ``scan_in[7]`` misses hold by 2.71 ns at slow in shift
and capture, because the scan inputs have no delay chain. The four-state run
now fails only on ``scan_out[7]``, whose chain holds no flop with a reset.

The project's own checks on the third layout:

.. code-block:: text

   SHIFT PASS                     scan shift through all eight chains, 2 s
   scan groups: passed            chains 1,066 to 1,101 flops, 3.3 % apart
   floorplan check: passed        on build/tofino/6_final.odb
   FAIL clock:clk_core skew 0.733 ns over 0.6 ns (slow, func, shift and capture)
   TopMetal2 spacing holds        221 lines wider than 5 um
   FAIL fourstate netlist         scan_out is x0000000

Not run on this layout: the extra DRC rules.

The shift-workload configuration ran its power and IR checks on the third
layout (``signoff run signoff/tofino_shift.toml --only power,ir``): 17.6 mW
and a static drop of 0.083% (1.0 mV), against 83.0 mW and 0.52% for the
workload run of the second whole run, both under the 1.6% limit.

Worst setup and hold of each mode at the slow and fast corners, from the sign-off report of the third run:

.. code-block:: text

   setup/func/slow_1p08V_125C             0.11054 ns (at least 0), smp_i[9] to u_core.u_smp_capture.pad_i[9]$_DFF_P_/D
   hold/func/slow_1p08V_125C              0.16735 ns (at least 0), u_core.u_ldpc_dec.g_lane[10].u_lane.result_min2[1][4]$_DFFE_PP_/Q to u_core.u_ldpc_dec.u_check.g_macro[3].u_check.u_macro/A_D
   setup/func/fast_1p32V_m40C             2.6877 ns (at least 0), smp_i[9] to u_core.u_smp_capture.pad_i[9]$_DFF_P_/D
   hold/func/fast_1p32V_m40C              0.058207 ns (at least 0), u_core.u_ldpc_dec.g_lane[0].u_lane.result_signs[0][5]$_DFFE_PP_/Q to u_core.u_ldpc_dec.u_check.g_macro[0].u_check.u_macro/A_
   setup/shift/slow_1p08V_125C            6.8925 ns (at least 0), rst_core_n to u_core.u_pkt_parser.u_sample_reset_sync.stage1$_DFF_PN0_/D
   hold/shift/slow_1p08V_125C             -2.706 ns (at least 0), scan_in[7] to u_core.u_out_framer.u_serializer.out_valid$_DFFE_PN0P_/SCD; 1 of 18221 endpoints miss, by 2.706 ns in all
   setup/shift/fast_1p32V_m40C            9.369 ns (at least 0), rst_core_n to u_core.u_pkt_parser.u_sample_reset_sync.stage1$_DFF_PN0_/D
   hold/shift/fast_1p32V_m40C             -1.2101 ns (at least 0), scan_in[7] to u_core.u_out_framer.u_serializer.out_valid$_DFFE_PN0P_/SCD; 2 of 18221 endpoints miss, by 1.228 ns in all
   setup/capture/slow_1p08V_125C          3.6059 ns (at least 0), scan_en to u_core.u_test_ctrl.u_gate_group3.u_cell/GATE
   hold/capture/slow_1p08V_125C           -2.706 ns (at least 0), scan_in[7] to u_core.u_out_framer.u_serializer.out_valid$_DFFE_PN0P_/SCD; 1 of 26904 endpoints miss, by 2.706 ns in all
   setup/capture/fast_1p32V_m40C          8.1851 ns (at least 0), scan_en to u_core.u_test_ctrl.u_gate_group3.u_cell/GATE
   hold/capture/fast_1p32V_m40C           -1.2101 ns (at least 0), scan_in[7] to u_core.u_out_framer.u_serializer.out_valid$_DFFE_PN0P_/SCD; 2 of 26904 endpoints miss, by 1.228 ns in all

The worst functional setup path is a sample input, whose delay chain for
test-mode hold takes its margin, and the worst functional hold paths run from
the decoder lanes into the check-state macros.
