r27: tapeout checks on the release 1.4 GDS of run r26
=====================================================

The kit's extra DRC rules and its antenna decks ran once on the GDS of run r26
(``build/tofino_order/6_final.gds``, sha256 of ``6_final.def``
f0e3c3cb...), in the working build, each with its own output folder. ``make
antenna-faults`` first showed both antenna decks the three one-gate layouts of
``tests/antenna/antenna_faults.py`` and judged each as expected (``antenna
faults: passed``).

Extra DRC rules
---------------

``make order-tapeout-checks JOBS=4`` ran ``signoff run
signoff/tofino_order_extra.toml --only drc -j 4 --out
build/signoff/tofino-order_extra`` from 09:41 to 10:42, beside the whole
sign-off of run r26.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3677 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules found nothing in the fix's wires or anywhere else. The 961
Pad.fR markers are those of every run, inside the kit's I/O cells.

Antenna decks
-------------

``python3 scripts/antenna_decks.py build/tofino_order/6_final.gds --top
tofino --out build/tofino_order/antenna --threads 3`` ran the kit's antenna
deck and its stricter form from 11:46 to 12:59, beside the release run r28.

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_order/antenna/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_order/antenna/antenna_strict.lyrdb

Both decks found nothing. The fix's longest new nets run 410 and 640 um from
spare ``buf_2`` cells, and the stage's own antenna check had found none.

Two earlier starts were stopped before they ended. The first, from 09:50, ran
into a second start of the same decks by ``make order-tapeout-checks`` at
10:41, which wrote into the same folder, and both were stopped and the folder
cleared. The second, from 10:43, was stopped at 11:16 to leave memory to the
sign-offs of the release run r28, after the kit's deck alone had written its
result. The run above started after the release run's first three sign-offs
had ended. So the GDS of release 1.4 passes the kit's extra rules and both
antenna decks, as those of releases 1.1 to 1.3 did in runs r17, r20 and r24.
