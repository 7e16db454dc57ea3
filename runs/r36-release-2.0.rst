r36: release run of release 2.0 from a clean clone
==================================================

``make signoff JOBS=4 THREADS=8 SIGNOFF_JOBS=2`` ran in a fresh clone of
commit 0b196f2, placed beside the locked limits so that the lock check
applies, with an empty build folder. It took 257 minutes (03:03 to
07:20). It rebuilt releases 1.0 to 1.4 from the committed files as in run
r28 and release 2.0 from ``r2/``, and signed the six off, two sign-off runs at
a time (``SIGNOFF_JOBS=2``), each as soon as its layout was built and a slot
was free, with the shift workload's power and IR and every project check.

The make ended with exit status 2 after "signoff: failed: r2-checks-final", the
floorplan check of release 2.0's layout, whose utilization (55.49%) is a
listed miss in ``signoff/pending``; every other sign-off and project check of
the six releases passed or stands open only on a ``tool:`` row.

Every release rebuilt byte for byte, releases 1.0 to 1.4 with the sums of run
r28 and release 2.0 as in the working build of run r32:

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
   5702190a3e7f4cb6bd68c21478f461acb845af030d5a86148d3cb64f2bb6e351  tofino_r2/synth.v
   c04c218c9f352b3a33cbf5aec8a3a536d2ff91be9d697d69b151ac47aa8fd65a  tofino_r2/pool_plan.tsv
   f57139cc120cc14edf19a33978160ee4b3124ff58b5906bfc6ac590435610f29  tofino_r2/5_eco.def
   5def8fe2485cbc92096f141f026e31dba01cf7d6fc030485dca8ee1ce64a2569  tofino_r2/6_final.def

.. code-block:: text

   SIGNOFF OPEN tofino (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tofino-parity (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-spares (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-upset (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-order (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN tofino-r2 (not signed off): 29 passed; open: mutants, electrical; not applicable: rebuilt, levels, faults
   PASS  goals        2 of 2 items passed   (tofino-r2: setup 0.35803 at least 0.065917, hold 0.12754 at least 0.10293)
   PASS  frozen       4 of 4 items passed   (tofino-r2: outline, ports, pins and pin order of release 1.4's final DEF)
   OPEN  mutants      (tofino-r2: 25 of 30 caught, 83.333 % against 85; the tool: row of signoff/pending)
   OPEN  electrical   (each release: the 18 bond pad pins; the tool: row of signoff/pending)
   r2 signoff: failed: r2-checks-final
   FAIL utilization 55.49 % is not 53 % within one point
   pass clock func, shift and capture at slow and fast        (release 2.0)
   handoff check: 0 failed, 21 passed                         (each release)
   POOL PASS; SPARE PASS                                      (releases 2.0 and 1.2 to 1.4)
   FRAMER PASS (idle, read, write); UPSET PASS; ORDER PASS (region, slot)   (release 2.0's final netlist)
   upset cases: 175 passed, 0 expected misses, 0 failed of 175
   flip cases: 1355 passed, 0 expected misses, 0 failed of 1355 in 194 s with 8 processes
   correlator.slot_age_0@search:1 passes on release 2.0 and fails with the search cancel term held at 0
   bench compare: 12 runs on 3 builds, every log as release_1.4's

Release 2.0's figures equal those of run r32: setup +0.358 ns at slow in
functional mode (``u_ldpc_dec.u_post.g_bank[1].u_high`` into
``u_bcjr_demod.u_columns.g_column[3].data[113]``), hold +0.128 ns at fast in
every mode (``u_sample_fifo.storage[6][11]`` to ``storage[7][11]``), 0.302 ns
of clock skew, 76,424 placed cells, 90.3 mW and 0.516% static drop, 0 DRC
markers and 24 of 24 LVS items. The command counts 29 checks passed against 28
in run r32, because its record check applies to a run without ``--record``.
The final netlist was proved equal to release 2.0's RTL, and the synthesized
netlist with the guards held off to release 1.4's patched RTL.

Memory
------

Used memory was sampled every 5 s (``free -m``). The run peaked at 31,729 MiB,
31.0 GiB of the machine's 47 GiB, at 03:50, under the 40 GB that the
release's rules allow, while the sign-offs of releases 1.0 and 1.1 ran
together at ``-j 4`` with the builds of the other releases beside them.
Nothing else ran on the machine during the run.


Starts that did not finish
--------------------------

Four earlier starts did not finish. The first, a clean clone of commit
a79fd97 from 21:23, signed release 2.0 off before release 1.4's layout was
built, and the frozen check of release 2.0, which starts from release 1.4's
final DEF, found no file (``frozen.start: there is no file
build/tofino_order/6_final.def``). It was stopped at 22:07, and commit ecdc1dd
makes ``r2-signoff`` wait for ``order-gds``. The second, a clean clone of
commit ecdc1dd from 22:08, ended at 22:47 when the machine's disk filled: the
sign-off folders of the working build's earlier runs had grown to 55 GB. Those
of runs that no record needs were removed. The third, a clean clone of commit
ecdc1dd from 22:55, had passed the sign-offs and project checks of releases
1.0 to 1.3 by 01:13 and ended with the machine's session at about 01:29, which
also cleared every build folder. The fourth, a clean clone of commit 0b196f2
from 01:30, rebuilt releases 1.0 to 1.4 with the sums of run r28 and release
2.0 with those of run r32 (``synth.v`` 5702190a..., ``pool_plan.tsv``
c04c218c..., ``5_eco.def`` f57139cc..., ``6_final.def`` 5def8fe2...), and
signed releases 1.0 and 1.1 off (SIGNOFF OPEN, 29 and 30 passed, the bond pad
item open). It was stopped at 02:51 to give the machine to the core trial of
run r35, whose layout would have replaced release 2.0's; the trial failed
``frozen``, and this run started again on the same commit.
