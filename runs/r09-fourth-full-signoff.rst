r09: fourth whole sign-off
==========================

The fourth whole run (``make signoff JOBS=10 SIGNOFF_ARGS=--record`` on the
layout of commit 9cdb3d2, which carries rounds r07 and r08) ended in SIGNOFF
OPEN: 28 checks passed, and the only failing check, electrical, fails on the
one item of ``signoff/pending``, the bond pad pins, which is a fault of the
sign-off command. The shift workload's power and IR passed, and every check
of the project passed, the hand-off read-back after one fix below.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 170 s
   PASS  clocks       18 of 18 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  lvs          24 of 24 items passed, 1844 s
   fail slew/func/slow_1p08V_125C: 18 pins over; worst IO_BOND_u_pad_scan_out_0/pad 2.812 ns (at most 1)
   SIGNOFF OPEN tofino (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed, 195 s      (tofino_shift)
   PASS  ir           2 of 2 items passed, 368 s      (tofino_shift)

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r09
   * - checks passed
     - 25, failed rtl, drc, slack, electrical
     - 28, open electrical (bond pads only)
   * - setup slack, func, slow
     - +0.111 ns
     - +0.229 ns
   * - worst hold, all modes
     - -2.706 ns
     - +0.103 ns (func, shift and capture, fast)
   * - clock skew, sign-off's figure
     - 0.651 ns
     - 0.362 ns
   * - ``clk_core`` skew, clock report, slow and fast
     - 0.733 ns and 0.259 ns (in-session wires)
     - 0.362 ns and 0.128 ns (sign-off's wires)
   * - DRC markers
     - 110,462
     - 0 (961 Pad.fR noted by the command and not counted)
   * - LVS
     - pass
     - pass
   * - placed cells
     - 70,339
     - 70,192
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - power and static drop, workload
     - 87.0 mW, 0.48 %
     - 81.4 mW, 0.469 % (VDD, 5.63 mV)
   * - power and static drop, shift at 50 MHz
     - 17.6 mW, 0.083 %
     - 15.3 mW, 0.077 % (VDD, 0.92 mV)
   * - four-state run of the netlist
     - fails on ``scan_out[7]``
     - passes

IR drop by rail, against the specification's 1.6 % at each workload's power:

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD
     - VSS
   * - sustained (``test=workload``, func, 117.5 MHz)
     - 81.4 mW
     - 0.469 %, 5.63 mV at ``clkbuf_3_1__f_u_core__0914_`` (469, 1636) um
     - 0.431 %, 5.18 mV at ``clkbuf_leaf_5_u_core__0914_`` (482, 1633) um
   * - random-fill shift (``test=shift``, 50 MHz)
     - 15.3 mW
     - 0.077 %, 0.92 mV at ``clkbuf_0_u_core_u_ldpc_dec__1079_`` (1677, 957) um
     - 0.066 %, 0.79 mV at ``clkbuf_0__036_`` (401, 1633) um

Both worst points of the sustained workload lie on clock buffers near the
west edge of the core, at about y = 1,635 um.

The hand-off read-back failed once in this run: the flat views put
``scan_in[6]`` 0.160 ns off the sign-off at slow, over the 0.15 ns tolerance,
because the hand-off extraction counted the metal fill, which the sign-off's
extraction leaves out. With the fill left out of the hand-off extraction the
check passed all 21 items (largest differences 0.004 ns against the flat
views and 0.098 ns against the sign-off). The own checks of ``make signoff``
(scan shift, group balance, floorplan, clock report in three modes at two
corners, TopMetal2 spacing, four-state, hand-off read-back) all passed on this
layout.

Not run: the extra DRC rules (``[decks] extra_rules = false``, as the kit's
flow does over 10,000 cells) and the stricter antenna deck of the kit. The
record check compared nothing, since this run wrote ``runs/signoff.csv``.
