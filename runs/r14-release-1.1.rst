r14: release run of release 1.1 from a clean clone
==================================================

``make signoff JOBS=10 THREADS=8`` ran in a fresh clone of commit d3eeb89,
placed beside the locked limits so that the lock check applies, with an empty
build folder. It took 88 minutes. It rebuilt release 1.0 from the committed
files, signed it off with the project's checks, then built release 1.1 as the
ECO on that database and signed it off with the project's checks and the
equivalence of the ECO netlist with the patched RTL. The make ended with exit
status 0 and "signoff: sign-off and own checks passed".

Release 1.0 rebuilt byte for byte, and release 1.1 came out byte for byte as in
the working build of runs r11 and r12:

.. code-block:: text

   06496af7a65dee8e0e59b78f3abad90d84d622b14bdb4d333404aa83f43a8e24  tofino/synth.v
   ee07ff84bd390ab5a1de3e1566e2d5e17221103955e42f5116b2a2c8b715a4b4  tofino/5_eco.def
   a597a3bd0db87635e6e5398ebcfb16c16e7f7e83f66059ce8d5bccbaf2e1b10b  tofino/6_final.def
   4575ce38388cefdc4aea9e5ee945c6110bf5f41d9f3ada514db76799108615f4  tofino_parity/synth.v
   60f9818026dca69065dd763db037b506df5977ed0675f6b19422c9ec5de66e17  tofino_parity/5_eco.def
   36cfdfe9e8201285f7993183a497f00346b717204bec6ee4f76393fb99c12de0  tofino_parity/6_final.def

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tofino (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 150 s       (tofino_shift)
   PASS  ir           2 of 2 items passed, 288 s       (tofino_shift)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 315 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tofino-parity (not signed off): 29 passed; open: electrical, goals; not applicable: rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 165 s       (tofino-parity_shift)
   PASS  ir           2 of 2 items passed, 325 s       (tofino-parity_shift)
   handoff check: 0 failed, 21 passed                  (each release)
   parity signoff: sign-off and own checks passed
   signoff: sign-off and own checks passed

Every project check passed on both layouts: scan shift through the eight
chains, group balance, floorplan, clock report in three modes at two corners,
TopMetal2 spacing, four-state runs of the RTL and the final netlist, and the
hand-off read-back. The equivalence checker proved the ECO's final netlist
equal to the patched RTL, with exit status 0. The record check found every main figure of both
configurations within 2% of ``runs/signoff.csv``, so the figures of runs r10
and r12 stand.

Neither configuration is signed off. Release 1.0 has one open item, the bond
pad row of ``signoff/pending``, a fault of the sign-off command. Release 1.1
has that row and the ECO's goal on nets rerouted, 1,026 against 1,000, a miss
of the project's own target (run r12). ``make signoff`` exits 0 on SIGNOFF
OPEN, so its last line means that nothing failed beyond the listed items. The
release check (``--release``) was not run, because items are open. The extra
DRC rules and the antenna decks are not part of ``make signoff``; they ran
once on the same GDS in run r13.
