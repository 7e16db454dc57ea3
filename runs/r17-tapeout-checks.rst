r17: tapeout checks on the release 1.1 GDS of run r15
=====================================================

The checks of run r13 were run again on the GDS of the layout of run r15
(``build/tofino_parity/6_final.gds``, sha256 of ``6_final.def`` dfd4a5f2...),
with ``make parity-tapeout-checks JOBS=4 THREADS=8`` in the working build at
commit 7f31905, beside the whole sign-off of run r16. The target's first step,
``make antenna-faults``, was added after this run started and ran on its own
at commit e6a506b.

Extra DRC rules
---------------

``signoff run signoff/tofino_parity_extra.toml --only drc -j 4 --out
build/signoff/tofino-parity_extra`` ran the kit's deck with its extra rules on.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3421 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules found nothing; the 961 Pad.fR markers are those of the usual
run, inside the kit's I/O cells.

Antenna decks
-------------

``python3 scripts/antenna_decks.py build/tofino_parity/6_final.gds --top tofino
--out build/tofino_parity/antenna --threads 4`` ran the kit's antenna deck and
its stricter form.

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_parity/antenna/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_parity/antenna/antenna_strict.lyrdb

Before that, ``make antenna-faults`` showed both decks three one-gate layouts
of ``tests/antenna/antenna_faults.py`` (Test, section Checks on bad inputs):

.. code-block:: text

   pass clean kit: 0 markers (none), expected none
   pass clean strict: 0 markers (none), expected none
   pass no_diode kit: 7 markers (Ant.b_Metal1 1, Ant.b_Metal2 1, Ant.b_Metal3 1, Ant.b_Metal4 1, Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1), expected some
   pass no_diode strict: 7 markers (Ant.b_Metal1 1, ...), expected some
   pass higher_diode kit: 0 markers (none), expected none
   pass higher_diode strict: 7 markers (Ant.b_Metal1 1, ...), expected some
   antenna faults: passed

Both decks found nothing on the chip. The kit's deck and the strict form
together took about 64 minutes on 4 threads, beside the release run r18.

So the strict form finds a gate whose diode only a higher metal joins, which
the kit's deck passes, and neither flags a gate whose diode Metal1 joins. No
violation needed a fix in the ECO stage.
