r13: tapeout checks on the release 1.1 GDS
==========================================

The two checks that release 1.0 left out were run once on the GDS of
release 1.1 (``build/tofino_parity/6_final.gds``, the layout of run r11),
each with an output folder of its own, at commit 3f17819.

Extra DRC rules
---------------

``signoff run signoff/tofino_parity_extra.toml --only drc -j 2 --out
build/signoff/tofino-parity_extra`` ran the kit's deck with its extra rules
on, 863 rules against the 591 of the usual run, besides density. It took
6,672 s, most of it in the extra rules on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6672 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL tofino-parity_extra (not signed off): 1 passed; not run: ...

The extra rules found nothing. The 961 Pad.fR markers are those of the usual
run, inside the kit's I/O cells, and the command does not count them.

Antenna decks
-------------

``python3 scripts/antenna_decks.py build/tofino_parity/6_final.gds --top
tofino --out build/tofino_parity/antenna --threads 3`` ran the kit's antenna
deck and the stricter form of it, in which a diode protects a gate on a layer
only if that layer or a lower one joins them (the kit's deck takes any diode
on the net).

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_parity/antenna/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_parity/antenna/antenna_strict.lyrdb

Both reports hold every rule from Ant.a to Ant.i and no item. The kit's deck
took about 12 minutes on 3 threads and the strict form about 34. The same
kit deck on the release 1.0 GDS, run earlier as a trial, also found 0 markers.

A first run of the script passed relative paths, and the deck, which resolves
the report's path from the layout's folder, could not write its report after
finishing its rules. The script failed that run, since it fails any deck that
leaves no report, and it now passes absolute paths. The strict form was not
shown a GDS with a known antenna fault, so its sensitivity was not seen here.
No violation needed a fix in the ECO stage.
