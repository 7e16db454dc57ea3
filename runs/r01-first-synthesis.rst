r01: first synthesis of the complete RTL
========================================

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with the
kit's technology LEF, register names kept and 8 threads (``make synth``). It
gave 48,423 cells, pads and the 14 macros included, 7,985 flip-flops and
2.82 mm2 of area, and the synthesis estimate met 8.51 ns with 0.11 ns to
spare. The default effort had missed the clock by 0.30 ns on the first full
RTL, so the synthesis script runs at high effort.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - ldpc_dec
     - 26,349
     - 3,843
   * - bcjr_demod
     - 12,095
     - 2,168
   * - tone_corr
     - 4,227
     - 708
   * - out_framer
     - 2,253
     - 536
   * - burst_sched
     - 1,874
     - 417
   * - sample FIFO
     - 641
     - 202
   * - core glue, parser, registers, capture, test control
     - 904
     - 111
   * - pads and tie cells
     - 80
     - 0

The count lies far from the planned 32,000 instances. The decoder's 16 lanes
take about 18,500 cells, with 227 flip-flops a lane, most of them the ``q``
values of two layers in flight. An 8-lane decoder would bring the chip to
about 37,000 cells (an estimate from the lane count), but would need about
2,000 cycles a burst against the 1,600 of the throughput limit and would
change the memory plan from 14 macros to 9. ``LANES`` stays at 16, and the
specification's section Size and lane count records the corrected size.

Not checked in this run: timing with scan flip-flops and wires, which the
placement runs measure.
