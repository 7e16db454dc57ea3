r16: whole sign-off of the release 1.1 layout of run r15
========================================================

``make parity-signoff JOBS=10 THREADS=8`` ran on the layout of run r15 in the
working build, with the stage of commit 7f31905 and the pending list of the
commit before it. It signed off the ECO configuration
(``signoff/tofino_parity.toml``), the shift workload's power and IR
(``signoff/tofino_parity_shift.toml``), and ran every check of the project on
the ECO layout and the equivalence of its netlist with the patched RTL.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 333 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  lvs          24 of 24 items passed, 1786 s
   OPEN  electrical   19 of 28 items passed, 166 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row tofino-parity:goals:nets_rerouted: remove the row
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tofino-parity (not signed off): 29 passed; failed: goals; open: electrical; not applicable: rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 159 s      (tofino-parity_shift)
   PASS  ir           2 of 2 items passed             (tofino-parity_shift)

Every goal of the ECO was met: 619 cells added (at most 620), 88 removed (90),
none moved or resized (0), and 975 nets rerouted (1,000). The one failing item
of the goals check is the pending row that listed the miss of run r12: the
command fails a row under which nothing fails, and the row was removed in
commit 7f31905, after this run read the list. The open electrical item is the
bond pad row, a fault of the sign-off command, as before. The clean-clone run
r18 signs the layout off again with the list of that commit.

The record check compared the run's figures with those of run r12 in
``runs/signoff.csv`` and found all 16 within bounds. Since the worst setup
slack moved by 0.10 ns, a later run on the same layout
(``--only slack,frozen,clocks,placement,size,corners,goals --record``, with an
output folder of its own) wrote its figures into the file: setup slack
+0.128648 ns and cell area 1.1277e+06 um2 changed, five others were written
unchanged. Its goals check stopped on the bench figure, which that partial run
does not measure.

.. list-table::
   :header-rows: 1

   * - figure
     - run r12 (layout of r11)
     - run r16 (layout of r15)
   * - setup slack, func, slow
     - +0.229 ns
     - +0.129 ns (a path from the decoder's schedule that ends in the ECO's address logic)
   * - worst hold, every mode
     - +0.103 ns
     - +0.103 ns
   * - clock skew (sign-off)
     - 0.425 ns
     - 0.417 ns
   * - power, workload
     - 81.9 mW
     - 81.9 mW
   * - static drop, workload
     - 0.471 %
     - 0.471 %
   * - cells placed, flops
     - 70,724 and 8,688
     - 70,723 and 8,688
   * - cells added, removed, nets rerouted
     - 620, 88, 1,026
     - 619, 88, 975
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The project's checks on the ECO layout all passed:

.. code-block:: text

   chain 0: group 0, 1084 flops, 2238 strobes, 0 wrong   (and chains 1 to 7: 1084, 1100, 1101, 1077, 1078, 1080, 1082 flops, 0 wrong)
   SHIFT PASS
   chains would run from 1077 to 1101 flops, 2.2 % apart
   floorplan check: passed for /work/main/build/tofino_parity/6_final.odb
   pass clock func slow, func fast, shift slow, shift fast, capture slow, capture fast
   clock:clk_core   8459    2.893    3.304    2.617    2.989  0.411   (func, slow; 0.137 at fast)
   separation group 0 to 1: 19.390 ns   (1 to 2: 19.476, 2 to 3: 19.514, 3 to 0: 19.390)
   TopMetal2: 22878 shapes, 217 wider than 5 um, 0 closer than 5 um over more than 50 um
   pass fourstate rtl
   pass fourstate netlist
   handoff check: 0 failed, 21 passed

The equivalence checker proved the ECO's final netlist equal to the patched
RTL, with exit status 0. The shift workload read 15.3 mW and a drop of 0.077 %, as in run r12.

The bond pad row was tried again on the same layout (run bondtry3): a copy of
``signoff/tofino_parity.toml`` in ``build/`` with ``IO_BOND_u_pad_out_data_*/pad``
listed under ``[[timing.macro_pin]]``, run with ``--only electrical`` and an
``--out`` of its own. Version 1.6d of the command answered as before:

.. code-block:: text

   ERROR electrical   0 of 1 items passed, 90 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_out_data_*/pad matches no macro or pad pin (INSTANCE/PIN)

Not run here: the tapeout checks on this GDS (run r17) and the clean-clone
release run (run r18).
