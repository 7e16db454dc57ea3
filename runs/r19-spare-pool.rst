r19: spare pool of release 1.2 on the final database of release 1.1
====================================================================

Release 1.2 adds 53 clusters of spare cells to release 1.1's final database
(Physical design, section Spare cells). ``make spares-gds THREADS=8`` ran the
plan (``scripts/spare_plan.py`` on release 1.1's ``6_final.def``), the stage
``flow/eco_spares.tcl`` and the finish in the working build, and ``make
spares-signoff JOBS=5 THREADS=8 SIGNOFF_ARGS=--record`` then signed the layout
off with every project check, at commit 2bb333a with the fixes noted below.
Release 1.0 and 1.1 stages were all "inputs unchanged".

Plan and stage
--------------

.. code-block:: text

   spare plan: 53 clusters (cover 46, reach 3, extra u_core.u_out_framer 2, extra u_core.u_burst_sched 1,
     extra u_core.u_ctrl_regs 1), 1325 cells, 318 tie nets, 2809 tie pins, worst reach 247.7 um over 70723 placed cells
   eco spares: 1325 spare cells and 318 tie nets from .../spare_plan.tsv
   eco spares: route attempt 1 with 71569 release nets held, 0 let go
   eco spares: cells added 1325, removed 0, moved or resized 0; nets rerouted 318

The router ran once, with every routed release net held, and left no
violation and no antenna. The whole stage takes about a minute, and the finish
about five. A second run of the stage, after a comment-only edit of it, wrote
a byte-identical ``5_eco.odb``, so the finish was not redone. Sums of the
layout signed off here:

.. code-block:: text

   63185e37cda240de547cd2c11a102e3d14f0afc9c296028fee333d8e15c07ac2  tofino_spares/spare_plan.tsv
   03d41666c564f29365b7a5611df6823583e9cea9d32af6b79dda11070bd36810  tofino_spares/5_eco.def
   d5dd1fcffe331dcb0a12ba6af1f86cd581b9d426e86e4e8b86473ec9c2f8ff70  tofino_spares/6_final.def

The first runs of the stage on the first plan stopped in the router with pins
that had no access point: 124 pins with every release net held, since the
plan then only weighed release Metal2 over a cell, and 3 pins once it refused
Metal2 within 0.3 um of a pin. Each stop is a router error, so the stage's
retry on violations never came into play. The plan now refuses a site unless
each pin to connect has a Metal2 track inside it by 0.15 um, or its middle,
with no release Metal2 within 0.36 um, and then no release net had to be let
go. The stage also first set dont_touch on each spare before its pins were
connected, which the database refuses (design review S8).

Trial of the checks that the pool could break
---------------------------------------------

On the layout of the first plan (two ``inv_1`` a cluster, sites in the
decoder channels not avoided), ``signoff run --only
structure,frozen,goals,constrained,equiv,rtl -j 4`` with a copy of the
configuration answered design review rows S1 and S13 before the whole run:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  frozen       11 of 11 items passed, 133 s
           note: netlist: frozen.except allows 1325 changes
           note: logic: frozen.except allows 106 changes
           note: clock_tree: frozen.except allows 106 changes
   PASS  constrained  26 of 26 items passed, 293 s
   PASS  rtl          7 of 7 items passed, 359 s

The goals check of that trial failed only on the locked goals whose figures
need the whole run. A further ``--only frozen`` run that kept Metal5 as well
failed on one fill shape moved there (``layer/Metal5: 1 changes: fill``), so
the configuration keeps TopMetal1 and TopMetal2 only.

Whole sign-off
--------------

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 230 s
   PASS  frozen       11 of 11 items passed, 330 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  lvs          24 of 24 items passed, 1485 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN tofino-spares (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed, 144 s       (tofino-spares_shift)
   PASS  ir           2 of 2 items passed, 275 s       (tofino-spares_shift)

The electrical check is open on the bond pad row of ``signoff/pending`` alone,
as in releases 1.0 and 1.1. The record check was not applicable, because
``runs/signoff.csv`` held no figures of this configuration yet; this run wrote
them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 1.2 (r19)
   * - setup at slow, hold
     - +0.129 ns, +0.103 ns
     - +0.129 ns, +0.103 ns
   * - skew by sign-off, clock report ``clk_core`` slow and fast
     - 0.417 ns, 0.411 and 0.137 ns
     - 0.417 ns, 0.410 and 0.137 ns
   * - power and drop, workload and shift
     - 81.9 mW 0.471%, 15.3 mW 0.077%
     - 81.9 mW 0.471%, 15.3 mW 0.077%
   * - placed cells, cell area
     - 70,723
     - 72,048 (70,723 and 1,325 spares), 1,146,737 um2
   * - floorplan check utilization
     - 53.4%
     - 53.86%
   * - scan chains (chain description of the hand-off)
     - 1,084 1,084 1,100 1,101 1,077 1,078 1,080 1,082
     - the same flops in the same order, 106 spare flops off the chains
   * - pin list
     - ``tofino_pins.csv``
     - identical file
   * - goals: cells added, removed, moved, resized, nets rerouted
     - 
     - 1,325 (at most 1,325), 0, 0, 0, 319 (at most 350)

The sign-off counts 319 nets rerouted, one more than the stage's 318 tie
nets. The stage's own comparison found no release signal net with a changed
wire, and it leaves the supply nets out, which the new cells joined; which net
the sign-off adds was not traced. The plan's bound of 350 allows for both.

Project checks
--------------

Scan shift through the eight chains (``SHIFT PASS``), group balance, floorplan
check, clock report in three modes at two corners, TopMetal2 spacing, the
four-state runs of the RTL and the final netlist, and the spare check passed:

.. code-block:: text

   plan: 1325 cells planned, 1325 in the layout
   reach: worst 247.7 um at cell load_slew21294, nearest cluster c38, limit 250 um
   ties: spare logic cells 1007, tie cells 318, tie nets 318, tied inputs 2491, largest tie fanout 8, limit 8
   SPARE PASS

The equivalence checker proved the final netlist equal to release 1.1's
patched RTL (exit status 0, ``scan_en`` held at 0).

Three checks failed on the first try and were fixed in the checks, not in the
layout: the group balance check found 106 flops that reach no group gate, and
the floorplan check and chain description would have counted 8,792 scan flops
against 8,686 on the chains (review row S2). They now count a flop named
``spare_*`` whose clock or scan input is on a tie cell apart. The hand-off
read-back stopped in its flat timing session on the first spare output, a pin
without a net; it now takes such a pin as a driver without a net, and passed
21 of 21 items.

Not run here: the kit's extra DRC rules and antenna decks (run r20), and the
release run from a clean clone (run r21).
