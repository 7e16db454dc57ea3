r12: whole sign-off of release 1.1
==================================

``make parity-signoff JOBS=10 THREADS=8 SIGNOFF_ARGS=--record`` ran on the
layout of run r11 in the working build, at commit 3f17819 with the stage of
that commit. It signed off the ECO configuration
(``signoff/tofino_parity.toml``), the shift workload's power and IR
(``signoff/tofino_parity_shift.toml``), and ran every check of the project
on the ECO layout and the equivalence of its netlist with the patched RTL.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 152 s
   OPEN  electrical   19 of 28 items passed, 165 s
   PASS  slack        63 of 63 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  frozen       9 of 9 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 352 s
   PASS  rtl          7 of 7 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1663 s
   PASS  lvs          24 of 24 items passed, 1830 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1026 (at most 1000)
   SIGNOFF FAIL tofino-parity (not signed off): 28 passed; failed: goals; open: electrical; not applicable: rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed, 157 s      (tofino-parity_shift, 15.30 mW)
   PASS  ir           2 of 2 items passed             (tofino-parity_shift, 0.077 %)

The open electrical item is the bond pad row of ``signoff/pending``, a fault
of the sign-off command, as in release 1.0. The goal on nets rerouted was set
at 1,000 before the first layout of the ECO (run r11) and missed by 26. The
command counts 620 new nets, 88 nets of removed cells, 134 release nets whose
pins changed and 183 release nets whose wires the detailed router moved. The
last are neighbours of the new cells, ripped up to clear the 438 shorts and
spacing faults of the router's first pass. Placement at densities of 0.5 to
0.9, routability-driven placement, global-route layer adjustments of 0.1 and
0.7, release nets held dont_touch through routing, and a repair before the
first detailed route gave 1,025 to 1,080 by the same count. The goal is kept,
listed in ``signoff/pending`` as a miss that is not a fault of the command, so
release 1.1 is not signed off. The record check wrote the run's figures into
``runs/signoff.csv`` and compared nothing.

Every other figure of the ECO configuration matches release 1.0 (run r10) or
moved by the ECO's own cells:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r12)
   * - setup slack, func, slow
     - +0.229 ns
     - +0.229 ns
   * - worst hold, every mode
     - +0.103 ns
     - +0.103 ns
   * - clock skew (sign-off)
     - 0.362 ns
     - 0.425 ns
   * - power, workload and shift
     - 81.4 mW and 15.3 mW
     - 81.9 mW and 15.3 mW
   * - static drop, workload and shift
     - 0.469 % and 0.077 %
     - 0.471 % and 0.077 %
   * - cells at synthesis, placed
     - 57,403 and 70,192
     - 58,539 and 70,724
   * - flops
     - 8,652
     - 8,688
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - throughput, workload run
     - 1,540 cycles a burst
     - 1,538 cycles a burst
   * - coverage of lines and branches, mutants
     - 98.0 %, 97.2 %, 27 of 30 and 17 of 20
     - 98.0 %, 97.2 %, 27 of 30 and 17 of 20

The project's checks on the ECO layout all passed:

.. code-block:: text

   chain 0: group 0, 1084 flops, 2238 strobes, 0 wrong
   SHIFT PASS
   scan groups: passed               chains would run from 1077 to 1101 flops, 2.2 % apart
   floorplan check: passed           utilization 53.36 %
   clock:clk_core   8459    2.889    3.310    2.614    2.994  0.421   (func, slow)
   separation group 0 to 1: 19.384 ns
   TopMetal2 spacing holds in build/tofino_parity/6_final.gds
   pass fourstate rtl
   pass fourstate netlist
   handoff check: 0 failed, 21 passed

The equivalence checker proved the ECO's final netlist equal to the patched
RTL, with exit status 0. The project's clock report reads 0.421 ns of skew for ``clk_core`` at slow,
against 0.362 ns on release 1.0, from ``payload[72]`` to the new
``check_sum[7]`` on a new leaf, inside the 0.6 ns limit. Chains 0 and 1 hold
1,084 flops each. The release check (``--release``) was not run, because items
are open.
