r15: parity ECO with the release's wires held
=============================================

Run r11's ECO stage met every goal of the release 1.1 configuration but one:
the sign-off counted 1,026 nets rerouted against the goal of 1,000 (run r12).
Of these, 183 were release nets that the detailed router ripped up and
rerouted next to the new cells. This run changed only the ECO stage,
``flow/eco_parity.tcl``, so that the release's wires stay where they are unless
the router needs a net to move, and rebuilt release 1.1 with
``make parity-gds THREADS=8 JOBS=10`` in the working build. The patch, the
goals and every stage of release 1.0 are unchanged; release 1.0 was not
rebuilt by this run and its files kept their sums (``synth.v`` 06496af7...,
``6_final.def`` a597a3bd...).

Change
------

- The new cells slide along the free sites of their gaps in the row, or are
  mirrored, to the place where the fewest release nets have Metal1 or Metal2
  wires over their pins (93 cells; such nets over the pins of the new cells,
  summed over the cells, from 344 to 226).
- While the detailed router runs, each routed release net is held: its wire is
  detached, its shapes stand in as special wires, which the router takes as
  fixed, and the wire is attached again afterwards. In the second trial
  below, each of the 162 release nets whose wires changed in the DEF was a
  let-go net: no held net came back changed.
- Let go, and free to move, are the release nets whose Metal1 or Metal2 wires
  lie over a pin of a net to route, those whose wires cross the global routes
  of the ECO's nets with a half perimeter over 300 um on the same layer, and
  those that a violation of the router names (the router then routes again, at
  most four times). A let-go net that the router left as it was is held again
  in later routes.

Result
------

.. code-block:: text

   eco parity: 93 new cells slid or mirrored; release nets over their pins, summed over the cells: 344 before, 226 after
   eco parity: guides of 52 nets of the eco over 300.0 um
   eco parity: 66167 release nets held while routing, 4649 let go (4649 of them newly, over the pins to route or on the long nets' global routes)
   eco parity: the router changed 121 of 4649 let-go release nets
   eco parity: 65970 release nets held while routing, 4846 let go (4725 of them newly, over the pins to route or on the long nets' global routes)
   eco parity: the router changed 131 of 4846 let-go release nets
   cells added 619, removed 88, resized 0, moved 0 (0 of them neither new nor resized)
   5_eco_parity_before slow: setup 0.175 ns worst, 0.000 ns total; hold 0.262 ns worst, 0.000 ns total
   5_eco_parity_before fast: setup 2.695 ns worst, 0.000 ns total; hold 0.104 ns worst, 0.000 ns total
   5_eco_parity_routed slow: setup -1.640 ns worst, -16.819 ns total; hold 0.262 ns worst, 0.000 ns total
   5_eco_parity slow: setup 0.069 ns worst, 0.000 ns total; hold 0.262 ns worst, 0.000 ns total
   5_eco_parity fast: setup 2.695 ns worst, 0.000 ns total; hold 0.097 ns worst, 0.000 ns total
   5_eco_parity_test scan_en hold: 0.523 ns slow, 0.201 ns fast
   layout against the patched netlist: 0 endpoints differ, 0 have no counterpart, 21118 compared on 8192 patterns

A comparison of the NETS sections of release 1.0's ``6_final.def`` and the new
``5_eco.def`` (connections and routes apart) gives 619 new nets, 88 nets gone
with the removed cells, 134 release nets whose pins changed and 134 release
nets whose wires alone changed: 975 against the goal of 1,000, where run r11
had 1,025 by the same count. The stage's own list counts 131 of the last,
since it compares each wire's length, shape count and box only. The 619 added
cells are the patch's 573, the 11 leaf buffers of run r11 and 35 buffers of
the repair of slew and fanout (20 slew and 10 fanout misses). Chains,
leaves and scan enable are as in run r11 (chains 1,077 to 1,101 flops, 2.2%
apart). No release cell moved or changed size. Setup at slow on the flow's
extraction is +0.069 ns, where run r11 had +0.158 ns, and hold at fast
+0.097 ns.

Trials
------

Each trial ran the whole ECO stage by hand on the same patch, from a copy of
the stage with the change named, into a folder of its own under /var/cache,
at 6 or 8 threads; counts are by the comparison of NETS sections above.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - release nets, route only
     - total rerouted
     - what it showed
   * - every routed release net held
     - none
     - none
     - none
     - The router stopped: 218 pins of new cells and changed release
       cells had no way in past the held wires.
   * - nets over the pins to route let go
     - 625
     - 162
     - 1,009
     - 383 nets let go; repair buffered three more nets than in run r11,
       all of them long nets that detoured around held wires.
   * - and a new route with only the nets that the router changed, while
       that set shrinks
     - 645
     - 160
     - 1,027
     - The set shrank from 383 to 152 within three routes, but the new logic
       detoured further (setup -3.07 ns before repair) and repair added 20
       setup buffers.
   * - and the new cells slid off held wires
     - 624
     - 112
     - 958
     - 93 cells slid; the nets let go fell to 320, those moved to 104.
   * - and the patch's gates on nets over 100 or 200 um upsized
     - 649, 648
     - 120, 119
     - 
     - the larger gates' inputs slowed their drivers: 26 setup buffers
   * - and repair on global routes or placement estimates ahead of detailed
       routing
     - 660, 647
     - 121, 125
     - 
     - 74 and 61 buffers on the estimates, against 35 to 40 on extracted
       wires
   * - and the scan enable's leaf reach at 150 or 400 um
     - 626, 624
     - 133, 102
     - 
     - one leaf fewer at 400 um, and repair one buffer more
   * - and the patch's synthesis buffers taken out
     - 623
     - 143
     - 
     - repair added 73 buffers in place of 35
   * - and the long nets routed first
     - 625, 624
     - 112, 113
     - 
     - no change to the detours
   * - and nets on the global routes of the eco's nets over 300 or 600 um let
       go, with the shrinking routes
     - 623, 623
     - 115, 117
     - 
     - the shrinking routes put the detours back (setup -3.06 ns before
       repair)
   * - and the same with one route
     - 619, 622
     - 135, 129
     - 976, 971
     - Setup before repair -1.64 ns, as unconstrained routes give; the
       300 um form is the stage of this run.

The second to last and last rows differ from the stage only where the stage
holds again a let-go net that the router left unchanged; the stage gave 619
cells and 134 nets.

Run r11 had tried two of these on the unheld router: the patch's synthesis
buffers taken out and upsized gates on long nets, both at 624 to 626 cells.
They gave the same here.

Margins and weaknesses
----------------------

- Cells added is one under the goal of 620, and the repair's buffer count
  moved between 35 and 40 with small changes of the routes in these trials.
  A change of the stage, the patch or the release that moves the routes can
  break the goal again.
- The guide length of 300 um was chosen from two values, 300 and 600 um, by
  the count of cells; it was not derived.
- Setup at slow on the flow's extraction is +0.069 ns, 0.089 ns less than run
  r11, since the let-go set still leaves some new nets longer than the
  router's free routes.
- The hold and release of wires relies on the layout database's detach and
  attach of a wire; the stage's rerouted list and the sign-off's frozen check
  and count are what show that held nets came back unchanged.

Not run here: the whole sign-off of this layout, which run r16 records.
