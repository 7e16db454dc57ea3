r26: release 1.4, the order word repair as a metal-only ECO on release 1.3's spares
===================================================================================

Release 1.4 repairs an order word of the scheduler that holds no oldest item
(Specification, section Upsets) in the metal and via layers of release 1.3's
final database, on spares that release 1.3 left free (Physical design, section
Metal-only fixes). This record covers the RTL change and its cases, the plan
and its review, the one run of the stage in the working build, and the whole
sign-off of its layout, ``make order-signoff JOBS=8 THREADS=8`` at commit
45c1c16, with a second whole sign-off of the same layout with ``--record``
that wrote the rows of ``runs/signoff.csv``. Releases 1.0 to 1.3 were "inputs
unchanged" throughout, but for release 1.3's spare choice, which ran again
after its script changed and wrote its table byte for byte as before.

RTL change and upset cases
--------------------------

``eco/order.patch`` repairs a word when slot 0 or 1 is complete (region 0 or
3 held), no held item is the oldest and no item of that word is allocated in
the cycle, by setting bits 1 to 4 of the slot word or 1 to 5 of the region
word, and flags the scheduler's error. On a copy of the sources all cases
passed, and all 12 runs of the bench gave the output of release 1.3's sources
line for line, 1538 cycles a burst included.

The plan review (rows O1 to O10) found that the cases made cycles only with
slots 1 to 3 and regions 0 to 2 held. Rows with all four slots complete and
all four regions held add 64 cases. Rows with slots 0 to 2, slots 0, 2 and 3,
and regions 1 to 3, 0, 1 and 3, and 0, 2 and 3 were tried and dropped, since
their triggers never held in 40,000 cycles of held traffic. The 175 cases:

.. code-block:: text

   order: upset cases: 175 passed, 0 expected misses, 0 failed of 175
   upset: upset cases: 79 passed, 96 expected misses, 0 failed of 175
   parity: upset cases: 14 passed, 161 expected misses, 0 failed of 175

Release 1.3's sources with release 1.4's empty list failed, for example
``FAIL sched.region_order=2: ... the regions held in the cycle after the upset
have no oldest``, and 1 of 5 records came out before the watchdog.

Plan and review
---------------

The release netlist has ``ready_found``, the oldest terms of regions 1 and 2
and the held decodes as nets, and no net for the oldest terms of regions 0
and 3, which a ``mux2`` on ``_0212_`` gives. The first plan of 17 gates needed
three ``or2``, three ``and2``, three ``mux2`` and four ``nor2``, which spread
the gates over clusters 350 um and more from the scheduler; the spare choice
also refused a load on ``_0121_``, which drives 6 and would have reached 9.
The enables of the order bits are nand gates of ``burst_take`` or ``new_go``,
so an xor of an enable and the repair stands for an AND with one inverted
input, and a gate with two inputs on one net for the missing ``nor2``. The
plan then fitted the free spares of ``c07`` and ``c51``, 80 to 170 um from
the region registers, with the slot gates on ``c52`` and the error on
``c14``. An estimate with placement parasitics put ``order_region_repair``
(an ``a21oi_1`` with 410 um to ``c14``) at 1.16 ns against the 1.0 ns limit,
and the plan took two buffers for the branches to the error gates and one on
``_0117_``: 21 gates, 10 pins moved, 59 nets with changed pins.

Before the stage ran, the plan was read against the requirements, the
specification and Physical design, the planned gates were modelled on release
1.3's netlist and compared with the patched RTL on every state of each word's
registers with random settings of the rest (8.4 million patterns), and the
joined nets were timed on release 1.3's parasitics. No logic fault was found.
Rows O1 to O10 of the design review give the findings. The slot's bit 4 gate
now takes the repair from the buffer, the upset cases and the gate-level run
cover more held sets, and the plan's figures were corrected. The goal on nets
rerouted was set from the plan, 59 nets and the fill, at commit 45c1c16, before
the stage ran.

Before the stage, ``scripts/fix_check.py`` compared the netlist with the
plan's connections (``scripts/spare_fix.py --verilog``) against the synthesis
of the patched RTL: 0 of 21,330 endpoints differ on 131,072 patterns. On
release 1.3's netlist it found 10 endpoints that differ, the D inputs of
``slot_order[1]`` to ``[4]``, ``region_order[1]`` to ``[5]`` and
``fsm_error``.

Stage
-----

The stage ran once:

.. code-block:: text

   spare fix: 21 gates on spares of spare_c07, spare_c14, spare_c51, spare_c52,
     10 release pins moved, 46 tie slots released, 0 taken
   spare fix: 22 spares taken by an earlier fix left out
   eco order: 31 cells reconnected, 59 nets with changed pins
   eco order: route attempt 1 with 71870 release nets held, 0 let go
   eco order: cells changed 0; nets rerouted 59, 0 of them not in the fix
   layout against the patched netlist: 0 endpoints differ, 0 have no counterpart,
     212 spare registers left out, 21330 compared on 131072 patterns in 10 s

   e3a6dab0c069935df91d6c37336041812743039dbce22e75cf559e7b97efc8de  tofino_order/spare_fix.tsv
   b4fd01b557d920bf3a46401a87ad9bbc8596887783f3f9732f7c579c5ce51d28  tofino_order/5_eco.def
   f0e3c3cb8337eea0e71e21de9c7de6d17ac0d0ae0be985653fa5cb34342052ff  tofino_order/6_final.def

The router left 2 violations after its first pass and none after the second,
and no antenna. A quick sign-off (``--only slack,electrical,frozen,goals``,
``--out order-quick1``) then gave setup +0.066 ns, no core pin over the slew
limit, ``frozen`` 9 of 9 and 60 nets rerouted against 60.

Whole sign-off
--------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 324 s
   OPEN  electrical   19 of 28 items passed, 170 s
   PASS  slack        63 of 63 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  rtl          7 of 7 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 654 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tofino-order: run once with --record, and commit it
   figures: bench_cycles_per_burst=1538 synth_cells=58439 die_area_um2=7.84e+06 core_area_um2=3.9996e+06
     cell_area_um2=1.1467e+06 wire_length_um=4.404e+06 power_mw=81.945 period_ns=8.51
     setup_slack_ns=0.065917 hold_slack_ns=0.10293
   SIGNOFF FAIL tofino-order (not signed off): 29 passed; failed: record; open: electrical;
     not applicable: rebuilt, levels, faults

The second whole sign-off of the same layout, ``signoff run
signoff/tofino_order.toml -j 6 --record --out build/signoff/order-record``,
wrote the 14 rows of ``tofino-order`` into ``runs/signoff.csv``, with the
same figures:

.. code-block:: text

   SIGNOFF OPEN tofino-order (not signed off): 29 passed; open: electrical;
     not applicable: rebuilt, levels, faults, record

The open item is the bond pad row, 18 pins at 2.81 ns, as in every release,
and no other pin is over its limit. ``frozen`` with ``base_layers``,
``placement``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` passed, and the goals held: 0 cells added, removed, moved or
resized, 60 nets rerouted against 60. The tie net ``spare_c07_hi0``, which the
fix leaves with no load (row O8), passed ``structure`` and ``lvs``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3 (r23)
   * - setup at slow, worst path
     - +0.066 ns
     - +0.067 ns
   * - setup at slow, worst path through the fix's nets
     - +2.270 ns (``order_slot_set2``)
     - none
   * - setup at slow, worst path through the 23 release nets that the fix
       joins
     - +1.662 ns (``burst_take``)
     - +2.000 ns
   * - hold, worst
     - +0.103 ns
     - +0.103 ns
   * - hold at fast, worst path through the fix's nets
     - +0.524 ns (``order_slot_keep13``)
     - none
   * - hold at fast, worst path through the joined release nets
     - +0.343 ns (``_0041_``)
     - +0.298 ns
   * - clock skew by sign-off
     - 0.417 ns
     - 0.418 ns
   * - power, IR drop
     - 81.9 mW, 0.471%
     - 81.9 mW, 0.471%
   * - shift workload at 50 MHz, power and IR drop (``--only power,ir``)
     - 15.3 mW, 0.077%
     - 15.3 mW, 0.077%
   * - placed cells
     - 72,048
     - 72,048

The paths through the fix's nets and the joined nets come from
``scripts/fix_paths.tcl`` on the sign-off's own parasitics, in the func mode
(``FIX_PREFIX=order_``, and ``FIX_NETS`` with the 23 joined nets). The worst
setup path through the fix runs from the sample FIFO's read pointer through
``burst_take`` and ``order_slot_set2`` to ``slot_order[2]``.

``scripts/fix_neighbours.tcl`` lists the endpoints within 0.2 ns of the
design's worst setup slack at slow and looks for a wire of the fix's 59 nets
on the same layer within 1 um of a net of each path. None of the 7 has one.
Their slacks on release 1.3's parasitics (``FIX_ENDPOINTS``) and on release
1.4's, by the script's own timing of the sign-off's database, parasitics and
constraints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.3
     - release 1.4
   * - ``u_out_framer.column_high`` D
     - +0.065 ns
     - +0.064 ns
   * - ``u_out_framer.column[3]`` D
     - +0.158 ns
     - +0.156 ns
   * - ``u_out_framer.column[1]`` D
     - +0.169 ns
     - +0.168 ns
   * - ``u_out_framer.column[0]`` D
     - +0.187 ns
     - +0.186 ns
   * - ``u_out_framer.column[2]`` D
     - +0.199 ns
     - +0.198 ns
   * - ``u_smp_capture.pad_i[8]`` D
     - +0.229 ns
     - +0.229 ns
   * - ``u_ldpc_dec.u_post`` bank 1 high macro ``A_DIN[54]``
     - +0.243 ns
     - +0.243 ns

The framer's paths lost 0.001 to 0.002 ns with no wire of the fix beside
them, which the redrawn metal fill explains, and the cause was not traced
further. On release 1.3's layout the same script found 6 of its 7 endpoints
beside release 1.3's wires, the worst path among them, where release 1.3 lost
0.062 ns.

Project checks
--------------

Scan shift through all eight chains (1,084, 1,084, 1,100, 1,101, 1,077, 1,078,
1,080 and 1,082 flops, the chains of release 1.1), group balance, the
floorplan check, the clock report in three modes at two corners, TopMetal2
spacing, both four-state runs, the hand-off read-back (21 of 21), the
equivalence of the final netlist with the patched RTL, the spare check and
both gate-level order word runs passed:

.. code-block:: text

   region order forced to 2 at 49936.531 ns, slots 1 0 3 3, regions 1 2 1 0
   region order 62 after the edge
   records 5 of 5 out, sequences 0 1 2 3 4, error bit on 1 records (sequence 1)
   error pulses of the scheduler 1
   slot order forced to 16 at 83142.551 ns, slots 3 2 2 2, regions 2 2 2 1
   slot order 30 after the edge
   records 9 of 9 out, sequences 0 1 2 3 4 5 7 6 8, error bit on 1 records (sequence 1)
   error pulses of the scheduler 1

   used: 43 spares carry the fix, 964 spare logic cells are free
   SPARE PASS

The gate-level read index run of release 1.3 passed on release 1.4's final
netlist as well (``release 1 core cycles after the upset edge, 1 releases and
1 error pulses in all``), and ``make order-signoff`` now runs it.

On release 1.3's final netlist both runs failed: the words read 2 and 16 after
the edge, no error pulse came, and 1 of 5 and 5 of 9 records came out. The
spare check of release 1.4's layout with release 1.3's table alone failed on
every pin of release 1.4's spares.

The bond pad row was tried again on this layout (run bondtry6, signoff 1.6d,
``[[timing.macro_pin]]`` naming ``IO_BOND_u_pad_out_data_*/pad``) and was
refused as before: ``matches no macro or pad pin``.

Memory: the sign-off, the kit's extra DRC rules and both antenna decks ran at
once and peaked at 34.8 GB of the machine's 47 GB, sampled every 5 s.

Not checked in this run: the kit's extra DRC rules and the antenna decks,
which run once on the final GDS (record r27).
