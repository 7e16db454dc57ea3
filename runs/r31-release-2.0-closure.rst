r31: release 2.0's timing closure and its whole sign-off in the working build
=============================================================================

The first whole sign-off of release 2.0 (run r30) missed both goals at the
sample inputs: setup +0.056 ns at slow in functional mode (``smp_i[9]`` into
``u_smp_capture``) and hold +0.089 ns at fast in shift and capture
(``smp_sop``). This record covers the closure, the whole sign-off of the
closed layout (commit 8ea5d67, ``signoff run signoff/tofino_r2.toml -j 8
--record``) and the project's checks on it.

Cause and fix
-------------

In shift and capture the sample domain is clocked from ``clk_core`` through
the sample clock mux, and the tree builder lines the capture flops up with the
whole core tree. With release 2.0's netlist the core tree came out 0.55 ns
later at slow than in the trial layouts, and the capture flops a further 0.2
to 0.4 ns above its mean. The inputs' delay chains must cover that latency at
fast for hold, and cost about 3.2 times as much at slow against setup, so the
window between setup in functional mode and hold in the test modes shrank from
0.356 ns (trial 8 of run r30) to 0.145 ns. The chains were also split badly
between the two: grown on delay cells at the pad before legalization and the
repairs, and never shortened (``smp_i[9]`` had +0.056 ns of setup and 0.31 ns
of hold to spare, ``smp_sop`` the reverse).

``flow/r2/clock.tcl`` (release 1.0's clock stage with two additions) moves the
sample clock mux up group 0's tree, so that the capture flops lead the core's
mean arrival by 0.25 ns at slow in the test modes, and at its end trims or
grows each sample input's chain to a test-mode hold of 0.15 ns on estimated
wires. ``scripts/pool_plan.py`` now counts every row, since a repair cell
under a macro's edge lay 255.3 um from its cluster when it sampled every
fourth.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ns)
     - hold (ns)
     - skew (ns)
     - pool check
   * - r30
     - none
     - +0.056 (``smp_i[9]``)
     - +0.089 (``smp_sop``)
     - 0.617
     - pass
   * - close1
     - sample mux moved up the tree, 0.25 ns lead
     - -0.044 (``smp_i[9]``, with 0.405 of hold to spare)
     - +0.137
     - 0.765
     - not run
   * - close2
     - and the chains trimmed at the clock stage
     - +0.208
     - +0.132
     - 0.797
     - fail (reach)
   * - close3, kept
     - and every row in the pool plan
     - +0.300
     - +0.140
     - 0.595
     - pass
   * - close4
     - and hysteresis in the trim
     - +0.385
     - +0.148
     - 0.620
     - fail (a spare's output shut in by a tie net's Metal2 jog), reverted

A trial with the placement fences lifted before the tree balanced it to 74 ps
of skew but cut the sample domain's functional latency by 0.3 to 0.55 ns, which
narrowed the window further, and was not built out.

Whole sign-off
--------------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   19 of 28 items passed      (the bond pad row)
   OPEN  mutants      1 of 2 items passed        (all: 83.333 %, the row of signoff/pending)
   PASS  lvs          24 of 24 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN tofino-r2 (not signed off): 28 passed; open: mutants, electrical; not applicable: rebuilt, levels, faults, record

The run took 30 minutes at ``-j 8`` and wrote release 2.0's rows of
``runs/signoff.csv``. Its figures: 76,670 placed cells, 90.8 mW and 0.52%
static drop under the workload, clock skew 0.595 ns. Setup is +0.300 ns at slow (from the posterior SRAM ``g_bank[1].u_high`` of
the decoder into the demodulator's column registers), and hold +0.140 ns at
fast in every mode (within the sample FIFO's storage). The goals are met.

Project checks
--------------

On the same layout: scan shift through the eight chains passes, the group
balance passes, TopMetal2 spacing holds, both four-state runs pass, the final
netlist is proved equal to release 2.0's RTL, the pool check passes (3,568 pins
of 1,088 logic spares, none shut in) and fails on release 1.2's pool (150),
the six gate-level upset runs pass (framer state idle, read and write, read
index, region and slot order words), the 175 cases and the 1,353 flip cases
pass, and with the guards off the bench logs equal release 1.4's and the
netlist is proved equal to release 1.4's RTL. The shift workload's power and static drop pass (14.9 mW, 0.081%). The
hand-off views were written again, the pin list equals release 1.4's, and the
read-back of the views against the sign-off passes 21 of 21 items.

Two checks fail, and ``signoff/pending`` lists them:

.. code-block:: text

   FAIL utilization 55.56 % is not 53 % within one point
   FAIL clock:clk_core skew 0.642 ns over 0.6 ns, from u_core.u_sample_fifo.storage\[3\]\[7\]$_DFFE_PP_/CLK
        to spare_c14_sdfrbp_0/CLK      (shift and capture, slow)

The utilization follows from release 2.0's netlist, pool and repairs in
release 1.0's core, which the frozen outline and pad ring keep. The skew comes
from the 0.25 ns lead of the sample domain's test clock against spare flops at
the late end of group 0's tree.

Not run
-------

The kit's extra DRC rules and the antenna decks on this GDS, and the release
run from a clean clone.
