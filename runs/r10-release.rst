r10: release run from a clean clone
===================================

``make signoff JOBS=10 THREADS=8`` ran in a fresh clone of commit c5de13d with
an empty build folder. It rebuilt every stage from the committed files, and
its netlist (``synth.v``) and routed database (``5_eco.def``) are byte for byte
those of run r09. The whole sign-off ended as r09 did, and its record check
found every main figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 187 s
   PASS  drc          3 of 3 items passed, 1827 s
   PASS  lvs          24 of 24 items passed, 2223 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tofino (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 224 s      (tofino_shift, 15.25 mW)
   PASS  ir           2 of 2 items passed, 419 s      (tofino_shift, 0.0765 %)
   SHIFT PASS
   handoff check: 0 failed, 21 passed
   signoff: sign-off and own checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup slack, func, slow
     - +0.229 ns
     - +0.229 ns
   * - worst hold
     - +0.103 ns
     - +0.103 ns
   * - DRC markers
     - 0
     - 0
   * - power, workload and shift
     - 81.4 mW and 15.3 mW
     - 81.4 mW and 15.3 mW
   * - static drop, workload and shift
     - 0.469 % and 0.077 %
     - 0.469 % and 0.077 %
   * - placed cells
     - 70,192
     - 70,192

The lock check had nothing to compare in the clone, which has no locked limits
beside it. It passed in r09, which ran in the project's own checkout. The open
electrical item is the bond pad row of ``signoff/pending``, a fault of the
sign-off command. ``make signoff`` exits 0 on SIGNOFF OPEN, so its last line
("sign-off and own checks passed") means that no check failed beyond the open
items, not that the chip is signed off. The release check
(``signoff run signoff/tofino.toml --release``) was not run, because an item
is open.
