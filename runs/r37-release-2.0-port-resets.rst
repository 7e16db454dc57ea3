r37: release 2.0 laid out again with the port reset clear
==========================================================

A sample or output reset alone cleared the core-clock side of its port FIFO
through a ``reset_sync``, so the pad cleared the FIFO's flags and pointers in
the middle of a core cycle, into parser, register, scheduler and framer flops
that only the core reset clears. Commit 9a9251f mends it in ``r2/rtl``: the new
``clear_sync`` takes the port reset through two core-clock stages, the core
side of each FIFO has the core reset as its asynchronous reset and that clear
as a synchronous one, and it holds its outputs idle while the clear is
asserted. Release 2.0 is therefore laid out again from ``r2/`` with the flow of
run r32.

The layout was built in a fresh clone of commit 9a9251f with an empty build
folder (``make r2-gds THREADS=8``), beside releases 1.0 to 1.4
(``make order-gds THREADS=4``), whose final DEF the frozen check starts from.
Releases 1.0 to 1.4 rebuilt byte for byte with the sums of run r36 (release
1.4's ``6_final.def`` f0e3c3cb...). The clone then followed the later commits,
each stage being redone only where its inputs' content changed.

Hold at the reset ports
-----------------------

The first whole sign-off of the layout (``make r2-signoff JOBS=8 THREADS=8
SIGNOFF_JOBS=1``) failed its hold goal:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail hold_slack_ns: 0.087133 (at least 0.10293)
   hold/shift/fast_1p32V_m40C: 0.087133 ns (at least 0), rst_smp_n to u_core.u_test_ctrl.u_clear_sample.stage1$_DFF_PN0_/D
   SIGNOFF FAIL tofino-r2 (not signed off): 27 passed; failed: goals; open: mutants, electrical

In the test modes a reset pin reaches a ``clear_sync``'s first stage as data,
in the ``clk_core`` path group. The clock stage sizes the tester ports' delay
chains with ``port_hold_slack``, which reads only the first path group, the
asynchronous one: 0.507 ns for ``rst_smp_n`` at the fast corner, where its
worst path of any group read 0.144 ns. The eco stage now reads each reset
port's worst path of any group at the fast corner on the extracted wires, in
the test view, and puts one more delay cell behind the pad of a port below the
hold margin (0.14 ns) plus ``port_hold_gap`` (0.06 ns, the gap to sign-off on
that path). The cell is legalized with every other cell held firm, and its two
nets are routed with every other net held (commit 8e839fe). The step's first
form used ``port_hold_slack`` and added nothing. The next two stopped at the
step's own check that legalization moved no other cell, because their list of
new cells did not hold the cell's name, so the new cell itself was reported
(``port_delay30906``); whether legalization without firm cells would have
moved others was not found out. The form of commit 8e839fe takes the new cells
from the database and holds every other cell firm.

.. code-block:: text

   eco: rst_smp_n hold 0.144 ns at fast, one sg13g2_dlygate4sd1_1 behind its pad
   pool: 2 nets routed from Metal2, 76679 held
   [INFO DRT-0199]   Number of violations = 0.
   eco: rst_core_n hold 0.657 ns at fast in the test modes
   eco: rst_smp_n hold 0.224 ns at fast in the test modes
   eco: rst_out_n hold 0.491 ns at fast in the test modes

Sign-off
--------

The layout with the port delay cell was signed off again in the same clone at
commit 8e839fe (``make r2-signoff JOBS=8 THREADS=8 SIGNOFF_JOBS=1
SIGNOFF_ARGS=--record``, 16:40 to 17:24), and the tapeout checks ran beside it
(``make r2-tapeout-checks JOBS=2``). Used memory, sampled every 5 s, peaked at
31,254 MiB (30.5 GiB of 47) at 16:54. The stages left unchanged by the later
commits read "inputs unchanged", and the final files were:

.. code-block:: text

   5e91e2ff33164555...  tofino_r2/synth.v
   f1a05013ab6250a3...  tofino_r2/pool_plan.tsv
   83e9add5c687faec...  tofino_r2/5_eco.def
   54b790c0ae487721...  tofino_r2/6_final.def

A comment of ``flow/r2/eco.tcl`` was reworded after the sign-off (commit
edb3252). The eco stage was then redone and wrote the same ``5_eco.def``
byte for byte, and the finishing stage read its inputs as unchanged, so the
sign-off holds for that commit's files.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   OPEN  mutants      1 of 2 items passed     (25 of 30 caught, 83.3% against 85; the tool: row)
   OPEN  electrical   19 of 28 items passed   (the 18 bond pad pins; the tool: row)
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        4 of 4 items passed     (setup_slack_ns 0.22814 (at least 0.065917), hold_slack_ns 0.14455 (at least 0.10293))
   SIGNOFF OPEN tofino-r2 (not signed off): 28 passed; open: mutants, electrical; not applicable: rebuilt, levels, faults, record
   r2 signoff: failed: r2-checks-final
   FAIL utilization 55.50 % is not 53 % within one point

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 of run r36
     - first sign-off of this layout
     - this layout with the port delay cell
   * - setup at slow
     - +0.358 ns
     - +0.228 ns
     - +0.228 ns, ``u_ldpc_dec.u_post.g_bank[0].u_high`` to
       ``u_bcjr_demod.u_columns.g_column[3].data[102]``
   * - hold at fast
     - +0.128 ns
     - +0.087 ns, ``rst_smp_n`` to ``u_clear_sample.stage1`` (shift, capture)
     - +0.145 ns in every mode, ``u_smp_capture.pad_q[0]`` to
       ``u_sample_fifo.storage[1][9]``; ``rst_smp_n`` to
       ``u_clear_sample.stage1`` reads 0.17 ns
   * - clock skew, sign-off and clock report
     - 0.302 and 0.410 ns
     - 0.470 and 0.492 ns
     - 0.470 and 0.492 ns
   * - placed cells, pool
     - 76,424, 1,447 in 56 clusters
     - 76,896, 1,416 in 55 clusters
     - 76,897, 1,416 in 55 clusters (1.88%, reach 246.2 um)
   * - power and static drop, shift workload
     - 90.3 mW, 0.516%; 14.8 mW, 0.081%
     - 92.2 mW, 0.508%
     - 92.2 mW, 0.508%; 15.6 mW, 0.086%
   * - utilization
     - 55.49%
     - 55.50%
     - 55.50%

Every project check passed on the layout but the floorplan check: scan shift,
group balance, clock report in three modes at two corners, TopMetal2 spacing,
four-state RTL and netlist, hand-off read-back (21 of 21), equivalence of the
final netlist with release 2.0's RTL, the pool check (0 of 1,067 logic spares
shut in) and its fault (150 on release 1.2's pool), the gate-level runs (three
framer phases, read index, both order words), the 175 upset cases, the 1,355
flip cases (92 s with 8 processes), the search cancel case,
``make r2-port-resets`` (seeds 1 to 8 pass, release 1.4 fails the FIFO watch)
and the comparison with the guards held off (12 bench runs line for line, and
the equivalence run, against release 1.4's RTL with the port clear). The same
equivalence run against release 1.4's RTL alone ended NOT-EQUIVALENT (exit 1),
as it must. The bond pad row was tried again on this layout (run bondtry8, a
copy of the configuration with the output bond pad pins under
``[[timing.macro_pin]]``, ``--only electrical``), and the command refused it
as before: "IO_BOND_u_pad_out_data_*/pad matches no macro or pad pin".

Tapeout checks
--------------

``make r2-tapeout-checks JOBS=2`` first ran ``make antenna-faults`` ("antenna
faults: passed") and then the kit's extra DRC rules on the final GDS
(``signoff run signoff/tofino_r2_extra.toml --only drc -j 2``), from 16:42 to
18:28, beside the sign-off and CI:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6353 s
           note: not counted: 961 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The antenna decks ran in a start of their own from 17:46, with their own
folder (``python3 scripts/antenna_decks.py build/tofino_r2/6_final.gds --top
tofino --out build/tofino_r2/antenna_r37 --threads 4``), and the make's own
start of the same decks was stopped when the extra rules had passed:

.. code-block:: text

   antenna kit: 0 markers (none), .../tofino_r2/antenna_r37/antenna_kit.lyrdb
   antenna strict: 0 markers (none), .../tofino_r2/antenna_r37/antenna_strict.lyrdb

A first start of the tapeout checks, on the layout before the port delay
cell, was stopped with that layout's sign-off.

CI, ``.ci/run`` in a fresh clone with an empty HOME, passed in 830 s on commit
8f85caf while the first sign-off ran beside it, and in 646 s on commit 31ef0dd
beside the tapeout checks. It now places release 2.0,
runs the equivalence of its placed netlist, the early sign-off on the
placement with the pool's inputs on their tie nets and the floorplan check.

Not run
-------

The sign-offs of releases 1.0 to 1.4 were not run again, because their sources
and layouts are those of run r36 byte for byte. No release run of all six
releases (``make signoff``) was made on this commit.
