r18: release run of release 1.1 from a clean clone
==================================================

``make signoff JOBS=10 THREADS=8`` ran in a fresh clone of commit 7f31905,
placed beside the locked limits so that the lock check applies, with an empty
build folder. It took 87 minutes (17:27 to 18:54), beside the antenna decks of
run r17. It rebuilt release 1.0 from the committed files, signed it off with
the project's checks, then built release 1.1 as the ECO on that database with
the held-wire stage of run r15 and signed it off with the project's checks and
the equivalence of the ECO netlist with the patched RTL. The make ended with
exit status 0 and "signoff: sign-off and own checks passed".

Release 1.0 rebuilt byte for byte, and release 1.1 came out byte for byte as in
the working build of runs r15 and r16:

.. code-block:: text

   06496af7a65dee8e0e59b78f3abad90d84d622b14bdb4d333404aa83f43a8e24  tofino/synth.v
   ee07ff84bd390ab5a1de3e1566e2d5e17221103955e42f5116b2a2c8b715a4b4  tofino/5_eco.def
   a597a3bd0db87635e6e5398ebcfb16c16e7f7e83f66059ce8d5bccbaf2e1b10b  tofino/6_final.def
   4575ce38388cefdc4aea9e5ee945c6110bf5f41d9f3ada514db76799108615f4  tofino_parity/synth.v
   cad76b5b923c484c717c72c4c5c98e044817f5358bddba0cea9e0d46decfa2f8  tofino_parity/5_eco.def
   dfd4a5f265acc1b4f706d5ab1854219d66f2208fa4284e4b95e558e85e7c3421  tofino_parity/6_final.def

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tofino (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 158 s       (tofino_shift)
   PASS  ir           2 of 2 items passed, 314 s       (tofino_shift)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 317 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tofino-parity (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 204 s       (tofino-parity_shift)
   PASS  ir           2 of 2 items passed, 346 s       (tofino-parity_shift)
   handoff check: 0 failed, 21 passed                  (each release)
   parity signoff: sign-off and own checks passed
   signoff: sign-off and own checks passed

The figures of release 1.1 equal those of run r16: setup +0.129 ns at slow,
hold +0.103 ns, skew 0.417 ns, 81.9 mW and 0.471% drop (shift 15.3 mW and
0.077%), 70,723 cells placed, and the ECO's goals 619 cells added (at most
620), 88 removed (90), 0 moved, 0 resized and 975 nets rerouted (1,000).
Release 1.0's figures equal those of run r10.

Every project check passed on both layouts: scan shift through the eight
chains, group balance, floorplan, clock report in three modes at two corners,
TopMetal2 spacing, four-state runs of the RTL and the final netlist, and the
hand-off read-back. The equivalence checker proved the ECO's final netlist
equal to the patched RTL, with exit status 0. The record check of this run compared the figures with
``runs/signoff.csv`` at commit 7f31905, which held those of run r12 for
release 1.1, and found all within 2%.

Neither configuration is signed off: each has one open item, the bond pad row
of ``signoff/pending``, a fault of the sign-off command. ``make signoff`` exits
0 on SIGNOFF OPEN, so its last line means that nothing failed beyond the
listed item. The release check (``--release``) was not run, because an item is
open. The extra DRC rules and the antenna decks are not part of ``make
signoff``; they ran on the same GDS in run r17.
