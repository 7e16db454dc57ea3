r22: two findings on release 1.2, the 319th net rerouted and the empty regions of the west half
==============================================================================================

Both findings were answered by reading the layouts and reports of run r19 and
release 1.2's final DEF, with small scripts outside the repository. No stage
and no sign-off was run for them.

The 319th net rerouted
----------------------

The sign-off of release 1.2 counted 319 nets rerouted (run r19) against the
stage's 318 tie nets. The extra one is the metal fill. The frozen check reads
the ``FILLS`` section of each DEF as one net named ``fill`` on each layer and
counts a net as rerouted when any of its shapes differ. The spare stage
removes the fill before routing, and the finish draws it again around the new
tie wires, so the fill differs on Metal2 to Metal5. It is unchanged on Metal1,
TopMetal1 and TopMetal2.

.. code-block:: text

   goals: nets_rerouted  319 (at most 350)
   eco spares: cells added 1325, removed 0, moved or resized 0; nets rerouted 318
   FILLS 602134 ;    (release 1.1, 6_final.def)
   FILLS 601331 ;    (release 1.2, 6_final.def)
   fill Metal2: 110980 -> 110429 shapes, 2724 gone, 2173 new
   fill Metal3: 107260 -> 107012 shapes, 3235 gone, 2987 new
   fill Metal4: 121717 -> 121714 shapes, 24 gone, 21 new
   fill Metal5: 146791 -> 146790 shapes, 13 gone, 12 new

Every net and special net of release 1.1's final DEF was compared with
release 1.2's, by pin connections, wire segments on each layer, vias, patches
and stripes, and the same comparison was made on the two DEFs that the frozen
check writes. In both, 318 nets were added and none was removed or changed.
VDD and VSS are unchanged, because the new cells join them through the
wildcard pins of the supply nets and the rails already in place. The frozen
check's own reader, run again on its dumps, gives 319: the 318 tie nets and
``fill``. Release 1.1's figure of 975 holds the fill as well. The comparison
was seen to report a shifted segment, a dropped pin and a moved stripe in a
copy of the DEF with those three faults.

.. list-table::
   :header-rows: 1

   * - nets rerouted
     - stage
     - sign-off
   * - tie nets ``spare_cNN_loN``, ``spare_cNN_hi0``
     - 318
     - 318
   * - release signal nets
     - 0
     - 0
   * - VDD, VSS and the other special nets
     - not compared
     - 0
   * - metal fill
     - not a net
     - 1

Neither the layout nor the stage is at fault, and the bound of 350 held. The
plan allowed two counts for the supply nets, which are unused, and the fill
took one of them. Release 1.3's goal counts the fill as one net (record r23).
Not checked: whether the finish draws exactly the same fill on an unchanged
layout. The fill also changed away from the new wires, up to 170 um from any
spare cell.

The empty regions of the west half
----------------------------------

The placer spreads cells to a target density of 0.62 (``flow/settings.tcl``),
and the free rows of the core, outside the decoder channels and the two
fences, hold cells at 0.48. The placer stops once no region exceeds the
target, so connected logic settles at about 0.60 and the rest stays empty.

.. code-block:: text

   [INFO GPL-0023] Placement target density:       0.6200
   [INFO GPL-1003] Available Free Area       2164192.1431
   [INFO GPL-1004] Minimum Feasible Density        0.4762 (cell_area / free_area)

A density map of standard-cell area (fill, decap and tap cells left out) on
50 um bins of release 1.0's placement and release 1.2's final layout gave the
figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, placement
     - release 1.2, final
   * - cells in the free rows, density
     - 1.034 mm2, 0.477
     - 1.083 mm2, 0.500
   * - free rows left empty
     - 0.498 mm2 (23.0%)
     - 0.419 mm2 (19.3%)
   * - packed bins (0.5 and more), density
     - 593 bins, 0.604
     - 606 bins, 0.624
   * - bins over 0.80
     - 0
     - 10 of 1,116

The empty regions lie where nothing pulls cells: the south edge, whose pads
carry only test, reset and scan, the west edge, and seams between units. In
the west half these are the seam between the demodulator and the decoder band
(x 950 to 1,200 um, y 1,400 to 1,550 um), the east end of the observation
channel, a seam between the decoder lanes, the framer and the scheduler, and a
pocket among the correlators. The sample capture fence, also in the west half,
is 27% full by plan. Routed wire in the packed bins fills 22 to 29% of the
Metal2 and Metal3 tracks on average, 34 to 46% at the 95th percentile, against
the 60% and 50% that the global router keeps, and the only overflow of the
global route lies at the west mouths of the decoder channels. The regions are
a side effect of the density target over a core as large as the pad ring
allows, not a reserve and not a fault. Physical design, section Floorplan, now
says so, and corrects the place of the parser and correlators, which the
placement put in the south-west.

Not checked: a placement at another target density, and timing paths across
the empty regions. The routed use was measured from wire length, without vias.
