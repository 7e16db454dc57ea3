r24: tapeout checks on the release 1.3 GDS of run r23
=====================================================

The kit's extra DRC rules and its antenna decks ran once on the GDS of run r23
(``build/tofino_upset/6_final.gds``, sha256 of ``6_final.def``
3b391fab...), in the working build, each with its own output folder. ``make
antenna-faults`` first showed both antenna decks the three one-gate layouts of
``tests/antenna/antenna_faults.py`` and judged each as expected (``antenna
faults: passed``).

Antenna decks
-------------

``python3 scripts/antenna_decks.py build/tofino_upset/6_final.gds --top
tofino --out build/tofino_upset/antenna --threads 3`` ran the kit's antenna
deck and its stricter form, from 04:31 to 05:40 beside the whole sign-off of
run r23.

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_upset/antenna/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_upset/antenna/antenna_strict.lyrdb

Both decks found nothing. The fix's longest new nets run 370 to 800 um, each
from a spare ``buf_2`` or ``inv_4`` or from a release gate, and the stage's
own antenna check had found none.

Extra DRC rules
---------------

``signoff run signoff/tofino_upset_extra.toml --only drc -j 4 --out
build/signoff/tofino-upset_extra`` ran the kit's deck with its extra rules on.
Two earlier starts of the same run were stopped before they ended, to leave
memory to the release runs: one at 06:03, when the first release run's four
sign-offs and this run had used all 47 GB and the kernel had ended the sign-off
of release 1.1 there, and one at 06:40 by a watch that stops this run above
43 GB. The run below started at 07:32, after the sign-offs of the release run
r25 had ended.

It ended at 08:30, after 3,452 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3452 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules found nothing in the fix's wires or anywhere else. The 961
Pad.fR markers are those of every run, inside the kit's I/O cells. So the GDS
of release 1.3 passes the kit's extra rules and both antenna decks, as those of
releases 1.1 and 1.2 did in runs r17 and r20.
