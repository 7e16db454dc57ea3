r20: tapeout checks on the release 1.2 GDS of run r19
=====================================================

``make spares-tapeout-checks JOBS=4 THREADS=4`` ran in the working build at
commit 2bb333a on the GDS of run r19 (``build/tofino_spares/6_final.gds``,
sha256 of ``6_final.def`` d5dd1fcf...), beside the whole sign-off of run r19
and the release run r21. Its first step, ``make antenna-faults``, showed both
antenna decks the three one-gate layouts of ``tests/antenna/antenna_faults.py``
and judged each as expected (``antenna faults: passed``).

Extra DRC rules
---------------

``signoff run signoff/tofino_spares_extra.toml --only drc -j 4 --out
build/signoff/tofino-spares_extra`` ran the kit's deck with its extra rules on.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2957 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules found nothing in the spare cells or their tie nets. The 961
Pad.fR markers are those of every run, inside the kit's I/O cells.

Antenna decks
-------------

``python3 scripts/antenna_decks.py build/tofino_spares/6_final.gds --top
tofino --out build/tofino_spares/antenna --threads 4`` ran the kit's antenna
deck and its stricter form.

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_spares/antenna/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_spares/antenna/antenna_strict.lyrdb

Both decks found nothing. The tie nets are short (62 um of half perimeter at
most), and each tie cell drives its gates from its own diffusion, so no
antenna was expected on them. The two decks took about an hour together on 4
threads, beside the release run r21. So the GDS of release 1.2 passes the
kit's extra rules and both antenna decks, as that of release 1.1 did in run
r17.
