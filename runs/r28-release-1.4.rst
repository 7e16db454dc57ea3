r28: release run of release 1.4 from a clean clone
==================================================

``make signoff JOBS=4 THREADS=8`` ran in a fresh clone of commit 0a6f413,
placed beside the locked limits so that the lock check applies, with an empty
build folder. It took 106 minutes (10:48 to 12:34). It rebuilt release 1.0
from the committed files, release 1.1 as the ECO on that database, release 1.2
as the spare pool on release 1.1's final database, release 1.3 as the
metal-only fix on release 1.2's and release 1.4 as the metal-only fix on
release 1.3's, and signed off the five side by side, each sign-off run in one
of three slots (``SIGNOFF_JOBS=3``) as soon as its layout was built and a slot
was free, with the shift workload's power and IR and every project check. The
make ended with exit status 0 and "signoff: sign-off and own checks of releases 1.0, 1.1,
1.2, 1.3 and 1.4 passed".

Every release rebuilt byte for byte, releases 1.0 to 1.3 with the sums of runs
r21 and r25 and release 1.4 as in the working build of run r26:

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
   de0c73b5b3732fc4bfff39eea5dc51be4890ca1ab28ee6ad423e5d3087fd7eac  tofino_order/synth.v
   e3a6dab0c069935df91d6c37336041812743039dbce22e75cf559e7b97efc8de  tofino_order/spare_fix.tsv
   b4fd01b557d920bf3a46401a87ad9bbc8596887783f3f9732f7c579c5ce51d28  tofino_order/5_eco.def
   f0e3c3cb8337eea0e71e21de9c7de6d17ac0d0ae0be985653fa5cb34342052ff  tofino_order/6_final.def

.. code-block:: text

   SIGNOFF OPEN tofino (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tofino-parity (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-spares (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-upset (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  lock         1 of 1 items passed                       (tofino-order)
   PASS  frozen       9 of 9 items passed                       (tofino-order)
   PASS  goals        7 of 7 items passed                       (tofino-order)
   PASS  record       16 of 16 items passed                     (tofino-order)
   SIGNOFF OPEN tofino-order (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   PASS  power, ir    (the shift workload of each release, 15.3 mW, 0.077% drop)
   handoff check: 0 failed, 21 passed                       (each release)
   equivalence of each final netlist with its RTL: proved   (releases 1.1 to 1.4)
   used: 43 spares carry the fix, 964 spare logic cells are free
   SPARE PASS                                               (releases 1.2, 1.3 and 1.4)
   region order 62 after the edge
   records 5 of 5 out, sequences 0 1 2 3 4, error bit on 1 records (sequence 1)
   slot order 30 after the edge
   records 9 of 9 out, sequences 0 1 2 3 4 5 7 6 8, error bit on 1 records (sequence 1)
   release 1 core cycles after the upset edge, 1 releases and 1 error pulses in all
                                                            (releases 1.3 and 1.4)
   order signoff: sign-off and own checks passed

The open item of each release is the bond pad row of ``signoff/pending``.
Release 1.4's figures equal those of run r26: setup +0.066 ns, hold +0.103 ns,
81.9 mW and 0.471% drop, skew 0.417 ns, 60 nets rerouted against 60, and
``frozen`` with the base layers passed. The tables that the hand-off of
release 1.4 wrote equal ``doc/spares.rst`` and ``doc/spare_fix_1.4.rst``.

Memory
------

Used memory was sampled every 5 s (``free``). The run peaked at 43.4 GB of the
machine's 47 GB at 11:19, while the sign-offs of releases 1.0, 1.1 and 1.2 ran
together, each at ``-j 4``; from 10:48 to 11:16 the antenna decks of record
r27 also ran beside it, and they were stopped then to leave the run room. The
main process of each sign-off held 8 to 10 GB, and its DRC and LVS runs up to 3
GB more. Three sign-offs at ``-j 4`` therefore leave less than 4 GB at their
worst, which is too thin: run r25 peaked at 44 GB with four at ``-j 2``. With
the default ``JOBS=2`` each sign-off runs fewer checks at once, and the
Makefile's note asks for ``SIGNOFF_JOBS=2`` where ``JOBS`` is raised; that
pairing was not measured.

Run beside it: the antenna decks of record r27, from 10:48 to 11:16 and again
from 11:46, and a run of ``.ci/run`` in a clean clone of commit b78da01 after
12:35, which passed in 11 min 34 s.
