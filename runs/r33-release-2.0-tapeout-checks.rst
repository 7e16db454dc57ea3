r33: tapeout checks on the release 2.0 GDS of run r32
=====================================================

The kit's extra DRC rules and its antenna decks ran once on the GDS of run r32
(``build/tofino_r2/6_final.gds``, layout of commit d70378b, sha256 of
``6_final.def`` 5def8fe2...), in the working build, each with its own output
folder. ``make r2-tapeout-checks JOBS=4`` first ran ``make antenna-faults``,
which showed both antenna decks the three one-gate layouts of
``tests/antenna/antenna_faults.py`` and judged each as expected (``antenna
faults: passed``).

Extra DRC rules
---------------

The same make ran ``signoff run signoff/tofino_r2_extra.toml --only drc -j 4
--out build/signoff/tofino-r2_extra`` from 20:29 to 21:22, beside the whole
sign-off of run r32.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3148 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules found nothing in release 2.0's cells, wires, pool or grid. The
961 Pad.fR markers are those of every run, inside the kit's I/O cells.

Antenna decks
-------------

``python3 scripts/antenna_decks.py build/tofino_r2/6_final.gds --top tofino
--out build/tofino_r2/antenna_decks2 --threads 4`` ran the kit's antenna deck
and its stricter form from 22:55 to 00:19 (the kit's deck to 23:37), beside
the release run r34, under a watch that would have stopped it had the
machine's used memory passed 38 GB. It was not stopped.

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_r2/antenna_decks2/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_r2/antenna_decks2/antenna_strict.lyrdb

Both decks found nothing. The stage's own antenna check and the sign-off's
had found none either (run r32).

Three earlier starts did not give both results. The make's own start, after
the extra rules, was stopped at 21:22, since a separate start with its own
output folder had begun at 21:11 beside the extra rules. That start was
stopped at 21:46, when the machine's used memory reached 36.8 GB during the
first start of the release run. A start from 22:08 ran the kit's deck to its
end (0 markers, 22:08 to 22:46) and then lost its stricter form at 22:53, when
the machine's disk filled with old sign-off folders of the working build.

So the GDS of release 2.0 passes the kit's extra rules and both antenna decks,
as those of releases 1.1 to 1.4 did in runs r17, r20, r24 and r27.
