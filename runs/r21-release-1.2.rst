r21: release run of release 1.2 from a clean clone
==================================================

``make signoff JOBS=4 THREADS=8`` ran in a fresh clone of commit 467cd5d,
placed beside the locked limits so that the lock check applies, with an empty
build folder. It took 65 minutes (00:15 to 01:20), beside the antenna decks of
run r20. It rebuilt release 1.0 from the committed
files, release 1.1 as the ECO on that database, and release 1.2 as the spare
pool on release 1.1's final database, and signed off the three side by side,
each as soon as its layout was built, with the shift workload's power and IR
and every project check. The make ended with exit status 0 and "signoff: sign-off and own checks of
releases 1.0, 1.1 and 1.2 passed".

Releases 1.0 and 1.1 rebuilt byte for byte with the sums of run r18, and
release 1.2 came out byte for byte as in the working build of run r19:

.. code-block:: text

   06496af7a65dee8e0e59b78f3abad90d84d622b14bdb4d333404aa83f43a8e24  tofino/synth.v
   ee07ff84bd390ab5a1de3e1566e2d5e17221103955e42f5116b2a2c8b715a4b4  tofino/5_eco.def
   a597a3bd0db87635e6e5398ebcfb16c16e7f7e83f66059ce8d5bccbaf2e1b10b  tofino/6_final.def
   4575ce38388cefdc4aea9e5ee945c6110bf5f41d9f3ada514db76799108615f4  tofino_parity/synth.v
   cad76b5b923c484c717c72c4c5c98e044817f5358bddba0cea9e0d46decfa2f8  tofino_parity/5_eco.def
   dfd4a5f265acc1b4f706d5ab1854219d66f2208fa4284e4b95e558e85e7c3421  tofino_parity/6_final.def
   63185e37cda240de547cd2c11a102e3d14f0afc9c296028fee333d8e15c07ac2  tofino_spares/spare_plan.tsv
   03d41666c564f29365b7a5611df6823583e9cea9d32af6b79dda11070bd36810  tofino_spares/5_eco.def
   d5dd1fcffe331dcb0a12ba6af1f86cd581b9d426e86e4e8b86473ec9c2f8ff70  tofino_spares/6_final.def

.. code-block:: text

   SIGNOFF OPEN tofino (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tofino-parity (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s                  (tofino-spares)
   PASS  frozen       11 of 11 items passed                     (tofino-spares)
   PASS  goals        7 of 7 items passed, 0 s                  (tofino-spares)
   PASS  record       16 of 16 items passed, 0 s                (tofino-spares)
   SIGNOFF OPEN tofino-spares (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  power, ir    (tofino_shift, tofino-parity_shift, tofino-spares_shift)
   handoff check: 0 failed, 21 passed                       (each release)
   reach: worst 247.7 um at cell load_slew21294, nearest cluster c38, limit 250 um
   SPARE PASS
   spares signoff: sign-off and own checks passed

Every project check passed on the three layouts: scan shift through the eight
chains, group balance, floorplan, clock report in three modes at two corners,
TopMetal2 spacing, four-state runs of the RTL and the final netlist, the
hand-off read-back, and on release 1.2 the spare check. The table of spare
cells that the hand-off wrote equals ``doc/spares.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - setup at slow, hold
     - +0.229 ns, +0.103 ns
     - +0.129 ns, +0.103 ns
     - +0.129 ns, +0.103 ns
   * - skew by sign-off
     - 0.362 ns
     - 0.417 ns
     - 0.417 ns
   * - power and drop, workload
     - 81.4 mW, 0.469%
     - 81.9 mW, 0.471%
     - 81.9 mW, 0.471%
   * - power and drop, shift
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
   * - placed cells
     - 70,192
     - 70,723
     - 72,048
   * - own goals
     - none
     - 619 added (620), 88 removed (90), 0 moved, 0 resized, 975 rerouted (1,000)
     - 1,325 added (1,325), 0 removed, 0 moved, 0 resized, 319 rerouted (350)

The record check compared each configuration's figures with
``runs/signoff.csv`` at commit 467cd5d, which held those of run r19 for
release 1.2, and found all within 2%. The equivalence checker proved release
1.1's and release 1.2's final netlists equal to the patched RTL.

No configuration is signed off: each has one open item, the bond pad row of
``signoff/pending``, a fault of the sign-off command (tried again as run
bondtry4 on the release 1.2 layout, with the same refusal). ``make signoff``
exits 0 on SIGNOFF OPEN, so its last line means that nothing failed beyond the
listed item. The release check (``--release``) was not run, because an item
is open. The extra DRC rules and the antenna decks are not part of ``make
signoff``; they ran on the same GDS in run r20.
