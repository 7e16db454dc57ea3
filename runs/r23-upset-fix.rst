r23: release 1.3, the upset fix as a metal-only ECO on release 1.2's spares
==========================================================================

Release 1.3 fixes what the upset cases found on release 1.2's RTL (Test,
section Upsets) in the metal and via layers of release 1.2's final database,
on spares of its pool (Physical design, section Metal-only fixes). This record
covers the fix's RTL and gates, the stage and its trials in the working build,
and the whole sign-off of the last layout, ``make upset-signoff JOBS=8
THREADS=8 SIGNOFF_ARGS=--record`` at commit 78d91e4. Releases 1.0 to 1.2 were
"inputs unchanged" throughout.

Upset cases and the RTL fix
---------------------------

On release 1.2's RTL, 14 of the first 79 cases passed. The framer's state
case failed on a ``parity_ok`` left over from the aborted record, and every
case of the read index, the byte index and the iteration count failed because
the counter ran on to its wrap with no error bit. ``eco/upset.patch`` ends each
count at every value from its last step up and reports a count past it, and
clears the check sum when a record starts. Its first form ended the read on
``>= LAST_READ`` but still left ``FRAME_READ`` on the last check read, and the
upset case ``framer.read_index=127`` hung the framer, since the ending read
wraps the index to 0. The read now ends on ``column_last`` with the request
low. The 32 order word cases, added later, fail on releases 1.2 and 1.3 and
are listed misses of both.

Gates on the spares
-------------------

``eco/upset_fix.tsv`` gives the fix as 22 gates and 14 moved pins on release
1.2's final netlist. ``scripts/spare_fix.py`` puts each gate on the nearest
reachable spare of its kind to the cell that it serves and writes the stage's
connections, and ``--verilog`` makes the same connections in the text of the
netlist. ``scripts/fix_check.py`` compared that netlist with the synthesis of
the patched RTL on 131,072 random patterns of the register states before any
layout, and the layout's own netlist after each stage:

.. code-block:: text

   spare fix: 22 gates on spares of spare_c07, spare_c08, spare_c13, spare_c21, spare_c22, spare_c49,
     spare_c51, 14 release pins moved, 44 tie slots released, 1 taken
   spare fix: 64 nets with changed pins: 22 new, 8 release net, load moved away, 18 release net,
     spare input added, 15 tie net, slot released, 1 tie net, slot taken
   layout against the patched netlist: 0 endpoints differ, 0 have no counterpart,
     212 spare registers left out, 21330 compared on 131072 patterns in 9 s

On release 1.2's netlist, which lacks the fix, the same comparison found 39
endpoints that differ and exited 1. At 8,192 patterns it had missed the
decoder's endpoints, whose end needs layer 15 and a layer complete at once, so
the check takes 131,072.

Stage and trials
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - fix
     - result
   * - trial 1
     - read index alone, 3 gates, spares nearest to all ends
     - the router stopped: ``No access point for spare_c14_or2_0/X``, an
       output under a release wire on Metal2. The spare choice now tests every
       pin.
   * - trial 2 and ``make upset-gds``
     - the same on reachable spares
     - 13 nets routed, no violation
   * - ``make upset-gds``
     - all four fixes, 19 gates
     - 63 nets routed. The design review of this layout estimated -2.2 ns at
       the decoder's state and 17 core pins over the slew limit (rows U1 to
       U3).
   * - ``make upset-gds``, quick sign-off ``upset-quick1``
     - errors from registers, decoder end without ``_0648_``, 21 gates
     - setup +0.063 ns, 19 core pins over 1.0 ns (weak gates on long branches
       in far clusters)
   * - ``make upset-gds``, ``upset-quick2``
     - gates near named cells, buffers on long hops, 22 gates
     - setup +0.065 ns, 7 pins over 1.0 ns, all on the net of
       ``eco_parity_109``, a ``nand3_1`` with a new load 215 um away
   * - ``make upset-gds``, ``upset-quick3`` and the whole sign-off
     - the read error from the read end and the compare of 96 (an ``xnor2``),
       22 gates
     - setup +0.067 ns, no core pin over the slew limit, 64 nets rerouted

Each stage ran the router once with every other routed net held, let no net
go and left no violation and no antenna, in about two minutes, and the finish
took about seven. The quick sign-offs ran ``--only slack,electrical,frozen``
with their own ``--out``. The last layout:

.. code-block:: text

   eco upset: 36 cells reconnected, 64 nets with changed pins
   eco upset: route attempt 1 with 71845 release nets held, 0 let go
   eco upset: cells changed 0; nets rerouted 64, 0 of them not in the fix

   89ea1452cea952d0350ccd1942e22cc544ac2eb27c439ee86ecbd61f51d01061  tofino_upset/spare_fix.tsv
   04f41128711724805209cfb74743e554eadd9fab6a8c90ed4d4c3c4f3afeaa4d  tofino_upset/5_eco.def
   3b391fabf44396940a8902ac0a6fecfbcf5f095a2ec0cde7d1e64ddbe669fa9f  tofino_upset/6_final.def

The goal on nets rerouted follows each plan: 13 nets for the read index fix
alone, written after its two trials, then 14 once record r22 had shown that
the sign-off counts the redrawn fill as one net, before any sign-off of the
layout. Each later plan set it before its stage ran: 64, 68, 68 and 65.

Whole sign-off
--------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 314 s
   OPEN  electrical   19 of 28 items passed, 200 s
   PASS  slack        63 of 63 items passed, 204 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  lvs          24 of 24 items passed, 1807 s
   figures: bench_cycles_per_burst=1538 synth_cells=58093 die_area_um2=7.84e+06 core_area_um2=3.9996e+06
     cell_area_um2=1.1467e+06 wire_length_um=4.3983e+06 power_mw=81.939 period_ns=8.51
     setup_slack_ns=0.066896 hold_slack_ns=0.10293
   SIGNOFF OPEN tofino-upset (not signed off): 29 passed; open: electrical; not applicable: rebuilt,
     levels, faults, record

The open item is the bond pad row, 18 pins at 2.81 ns, the same as in every
release, and no other pin is over its limit. ``frozen`` with ``base_layers``,
``placement``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` passed, and the goals held: 0 cells added, removed, moved or
resized, 65 nets rerouted against 65. ``equiv`` and ``rtl`` passed against the
synthesis of the patched RTL and the RTL. The record check was not applicable
in this run, which wrote the rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2 (r19)
   * - setup at slow, worst path
     - +0.067 ns
     - +0.129 ns
   * - setup at slow, worst path through the fix's nets
     - +1.524 ns (``upset_decoder_error``)
     - none
   * - hold, worst
     - +0.103 ns
     - +0.103 ns
   * - hold at fast, worst path through the fix's nets
     - +0.406 ns (``upset_decoder_error``)
     - none
   * - clock skew
     - 0.418 ns
     - 0.417 ns
   * - power, IR drop
     - 81.9 mW, 0.471%
     - 81.9 mW, 0.471%
   * - shift workload at 50 MHz, power and IR drop (``--only power,ir``)
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
   * - placed cells
     - 72,048
     - 72,048

The worst path is release 1.2's own, from the decoder schedule's
``current_columns[0]`` to the framer's ``column_high``, and it passes none of
the fix's nets. It lost 0.062 ns in its last stages, where the granted
request's nets carry 2.0 fF (``remap25290/Y``) and 5.4 fF (``remap25303/Y``)
more of the new wires beside them. The paths through the fix's nets come from
``scripts/fix_paths.tcl`` on the sign-off's own parasitics, in the func mode:
the worst setup path there ends at the decoder's error flop with 1.524 ns to
spare at slow, and the worst hold path with 0.406 ns at fast.

Project checks
--------------

Scan shift through all eight chains, group balance (chains of 1,084, 1,084,
1,100, 1,101, 1,077, 1,078, 1,080 and 1,082 flops, 106 spare flops off the
chains), the floorplan check, the clock report in three modes at two corners,
TopMetal2 spacing, both four-state runs, the equivalence of the final netlist
with the patched RTL and the gate-level read index run passed:

.. code-block:: text

   read index forced to 100 at 32617.681 ns, 0 releases and 0 errors so far
   release 1 core cycles after the upset edge, 1 releases and 1 error pulses in all
   36 bytes out, byte 0 = 10001101
   UPSET PASS

On release 1.2's final netlist the same run failed, with the release 125
cycles after the upset and no error bit. The spare check and the hand-off
views failed in this run on the seven constant inputs of the fix's table,
which the check compared with the tie nets by name. It now takes a constant
as a tie net of the spare's own cluster at that level, and both were run again
on the same layout:

.. code-block:: text

   used: 22 spares carry the fix, 985 spare logic cells are free
   ties: largest tie fanout 8, limit 8
   SPARE PASS
   handoff check: 0 failed, 21 passed

With a table that leaves out ``spare_c13_nor2_0`` the check failed on its
three pins, which no tie cell drives. The hand-off's spare table marks the 22
spares of the fix (``doc/spares.rst``, column ``used by``), and
``doc/spare_fix.rst`` gives each spare's gate, inputs and tie slots.

Not checked in this run: the kit's extra DRC rules and the antenna decks,
which run once on the final GDS (record r24).
