r25: release run of release 1.3 from a clean clone
==================================================

``make signoff JOBS=2 THREADS=8`` ran in a fresh clone of commit b8e3213,
placed beside the locked limits so that the lock check applies, with an empty
build folder. It took 89 minutes (06:15 to 07:44). It rebuilt release 1.0 from the
committed files, release 1.1 as the ECO on that database, release 1.2 as the
spare pool on release 1.1's final database and release 1.3 as the metal-only
fix on release 1.2's, and signed off the four side by side, each as soon as
its layout was built, with the shift workload's power and IR and every project
check. The make ended with exit status 0 and "signoff: sign-off and own checks of
releases 1.0, 1.1, 1.2 and 1.3 passed".

A first run with ``JOBS=3`` in a fresh clone of the same commit, from 05:18,
was stopped at 06:12. At 06:02 its four sign-offs, with the extra DRC run of
record r24 beside them, had used all 47 GB of the machine, and the kernel had
ended the sign-off of release 1.1, which then lacked its report. The run here
had the machine to itself from 06:40, and it peaked at about 44 GB.

Every release rebuilt byte for byte, releases 1.0 to 1.2 with the sums of run
r21 and release 1.3 as in the working build of run r23:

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
   d921485e5d9e700b36bd748c2c4c612b6437dca3bccddcf6929e09f6704434ad  tofino_upset/synth.v
   89ea1452cea952d0350ccd1942e22cc544ac2eb27c439ee86ecbd61f51d01061  tofino_upset/spare_fix.tsv
   04f41128711724805209cfb74743e554eadd9fab6a8c90ed4d4c3c4f3afeaa4d  tofino_upset/5_eco.def
   3b391fabf44396940a8902ac0a6fecfbcf5f095a2ec0cde7d1e64ddbe669fa9f  tofino_upset/6_final.def

.. code-block:: text

   SIGNOFF OPEN tofino (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tofino-parity (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-spares (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s                  (tofino-upset)
   PASS  frozen       9 of 9 items passed                       (tofino-upset)
   PASS  goals        7 of 7 items passed, 0 s                  (tofino-upset)
   PASS  record       16 of 16 items passed, 0 s                (tofino-upset)
   SIGNOFF OPEN tofino-upset (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  power, ir    (the shift workload of each release, 15.3 mW, 0.077% drop)
   handoff check: 0 failed, 21 passed                       (each release)
   equivalence of each final netlist with its RTL: proved   (releases 1.1, 1.2 and 1.3)
   used: 22 spares carry the fix, 985 spare logic cells are free
   SPARE PASS                                               (releases 1.2 and 1.3)
   release 1 core cycles after the upset edge, 1 releases and 1 error pulses in all
   upset signoff: sign-off and own checks passed

The open item of each release is the bond pad row of ``signoff/pending``.
The tables that the hand-off of release 1.3 wrote equal ``doc/spares.rst``,
``doc/spare_fix.rst`` and, but for their first line, ``doc/pins.rst`` and
``doc/chains.rst``.
Every project check passed on the four layouts: scan shift through the eight
chains, group balance, floorplan, clock report in three modes at two corners,
TopMetal2 spacing, four-state runs of the RTL and the final netlist, the
hand-off read-back, the spare check on releases 1.2 and 1.3, the equivalence
of each ECO's final netlist with its RTL, and on release 1.3 the gate-level
read index run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - setup at slow, hold
     - +0.229 ns, +0.103 ns
     - +0.129 ns, +0.103 ns
     - +0.129 ns, +0.103 ns
     - +0.067 ns, +0.103 ns
   * - skew by sign-off
     - 0.362 ns
     - 0.417 ns
     - 0.417 ns
     - 0.418 ns
   * - power and drop, workload
     - 81.4 mW, 0.469%
     - 81.9 mW, 0.471%
     - 81.9 mW, 0.471%
     - 81.9 mW, 0.471%
   * - power and drop, shift
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
   * - placed cells
     - 70,192
     - 70,723
     - 72,048
     - 72,048
   * - own goals
     - none
     - 619 added (620), 88 removed (90), 0 moved, 0 resized, 975 rerouted (1,000)
     - 1,325 added (1,325), 0 removed, 0 moved, 0 resized, 319 rerouted (350)
     - 0 added (0), 0 removed, 0 moved, 0 resized, 65 rerouted (65)

No release is signed off, because the bond pad item is open in each, a fault
of the sign-off command. The release check of the command was not run, since
an item is open.
