r08: fill to zero DRC markers
=============================

The third whole sign-off (r06, ``build/signoff/full3``) failed its DRC check on
110,462 counted markers, every one of them on fill. Its reports read:

.. code-block:: text

   back.lyrdb     metal4_filler_Offgrid 46384, metal5_filler_Offgrid 24500,
                  metal3_filler_Offgrid 22188, metal1_filler_Offgrid 17300,
                  M1Fil.c to M5Fil.c 12 to 13 each, TM1Fil.c 10, TM2Fil.c 8
   front.lyrdb    GFil.d 6, AFil.c1 2, AFil.c 1
   density.lyrdb  M2Fil.h 1, window (800,800;1600,1600)

The same back-end report also holds 961 Pad.fR markers, which sign-off notes
and does not count.

Causes
------

Off-grid fill. The GDS merge filled each tile with klayout's ``fill_region``
and let it choose the origin of every polygon. That origin often falls
between grid points, so most metal fill on Metal1 and Metal3 to Metal5 sat off
the 5 nm grid.

Seal ring. The seal ring was added after the fill, and both the database fill
and the merge fill covered a rectangle 40 um inside the die edge. The ring's
inner edge lies at 36.4 um along the sides, but its corners step in to
53.2 um, so fill on every layer met the ring at the four die corners. All
markers of the spacing rules (MnFil.c, TMnFil.c, AFil.c, AFil.c1, GFil.d) lay
there.

Metal2 window. Metal2 runs vertically and its database fill is 5 x 2 um, so
between the wires of the standard-cell area the merge added 0.3 x 1.0 um
strips. The window at (800, 800) reached 24.88% against the minimum of 25%.
Those strips, and the Metal1, Metal3, Metal4 and Metal5 strips, were also
narrower than the kit's minimum filler width of 1 um (MnFil.a1, an extra
rule that sign-off does not run at this size). A width check on the r06 GDS
gave about 5.3 million such markers on Metal1 to Metal5.

Pad exit rule. Pad.fR asks for 7 um of metal where a pad's metal leaves the
pad opening. The kit's I/O cells have a 3 um stub on Metal2 to TopMetal2 at
the edge where the bond pad meets them. The rule reads drawn metal only, so
fill can neither cause nor clear these markers, and they stay at 961.

Fix
---

The finishing stage now works as follows.

1. The layout tool's density fill runs over the die less 40 um
   (``fill_margin``). It then removes every fill shape that lies within
   56.2 um (``fill_corner``) of a die corner in both directions, which is the
   corner step of the ring plus the 3 um that TopMetal fill must keep from it.
   On this database that removed 321 shapes.
2. The kit's ``sealring.py`` draws the ring alone into a scratch GDS, which the
   merge places in the top cell before it fills. Metal fill then keeps its
   spacing from the ring's metal, and Activ and GatPoly fill keep 1.1 um from
   all of the ring's shapes.
3. Every fill region is shrunk by 5 nm before ``fill_region``, and every fill
   instance is then rounded onto the 5 nm grid. The rounding moves a shape by
   2.5 nm at most, so it stays inside its region.
4. Metal fill on Metal1 to Metal5 starts with 2 x 2 um squares at 0.6 um
   spacing and goes on with bars of 1 x 3, 1 x 2 and 1 x 1 um along the
   layer's direction at 0.43 um spacing. Each 200 um tile stops once its drawn
   metal and fill reach 45% (``fill_density``), which keeps the dense tiles
   away from the global maximum of 60%. Every fill shape is 1 um wide or more.
5. No merge fill goes within 7 um (``pad_fill_spacing``) of a pad opening on
   Metal1 to Metal5.
6. The fill is placed in a scratch layout and copied into the chip's top cell
   at the end. Inserting into the top cell during the fill made every later
   query rebuild its trees, and the stage took 21 minutes that way.

Results
-------

The stage ran on ``build/base/5_eco.odb`` in 4.97 minutes, against 10.7
minutes for the previous script on the same database. A second run of the
final scripts on one thread took 5.2 minutes and gave the same DEF and the
same 1,187,968 instances in the top cell. Sign-off ran its DRC check alone on
that GDS and DEF (``signoff run ... --only drc -j 4``, folder
``build/signoff/fill_1``, 20 minutes).

.. list-table:: DRC markers by rule
   :header-rows: 1

   * - rule
     - r06 (full3)
     - fill_1
   * - metal1_filler_Offgrid
     - 17,300
     - 0
   * - metal3_filler_Offgrid
     - 22,188
     - 0
   * - metal4_filler_Offgrid
     - 46,384
     - 0
   * - metal5_filler_Offgrid
     - 24,500
     - 0
   * - M1Fil.c to M5Fil.c
     - 62
     - 0
   * - TM1Fil.c, TM2Fil.c
     - 18
     - 0
   * - GFil.d, AFil.c1, AFil.c
     - 9
     - 0
   * - M2Fil.h
     - 1
     - 0
   * - counted in all
     - 110,462
     - 0
   * - Pad.fR (noted, not counted)
     - 961
     - 961

.. list-table:: Global density from the density report of fill_1
   :header-rows: 1

   * - layer
     - r06
     - fill_1
     - limits
   * - Activ
     - 37.08%
     - 37.20%
     - 35 to 55%
   * - GatPoly
     - 16.56%
     - 16.64%
     - 15% or more
   * - Metal1
     - 44.88%
     - 46.36%
     - 35 to 60%
   * - Metal2
     - 40.62%
     - 42.76%
     - 35 to 60%
   * - Metal3
     - 50.72%
     - 50.51%
     - 35 to 60%
   * - Metal4
     - 54.00%
     - 52.54%
     - 35 to 60%
   * - Metal5
     - 54.53%
     - 53.78%
     - 35 to 60%
   * - TopMetal1
     - 50.51%
     - 50.50%
     - 25 to 70%
   * - TopMetal2
     - 45.39%
     - 45.39%
     - 25 to 70%

A KLayout script that repeats the deck's 800 um windows at a 400 um step read
the weakest Metal2 window of the new GDS at 29.8% (24.9% before), Metal3 at
32.1% and the densest metal window at 59.4%. The same script found no metal
fill shape narrower than 1 um, closer than 0.42 um to another fill shape or
larger than 5 um. This script is not part of the project.

Open and unchecked
------------------

The DRC check still fails, but only because the pending row for DRC now
matches nothing, and sign-off asks for it to be removed. The kit's extra
rules were not run on the whole GDS. A run of the kit's deck on the whole GDS
was stopped after its Activ and GatPoly filler tables, which had no marker.
LVS, routing, antenna and all other checks were not run on the new GDS,
although the fill stays as far from every wire and cell as before.
