r32: release 2.0's clock report, a larger core, and the search cancel case
==========================================================================

Run r31 left three items of release 2.0 open besides the bond pad row: the
clock report (0.642 ns of skew in group 0 in shift and capture at slow, over
its 0.6 ns), the floorplan check (55.56% utilization against 53% within one
point) and the sign-off's mutants (25 of 30 caught, 26 needed). This record
covers the trial layouts against the first two, the layout that was kept
(commit d70378b, ``make r2-gds THREADS=8``, ``6_final.def`` 5def8fe2...), its
whole sign-off and checks, and a flip case for one of the surviving mutants.

Clock report
------------

The two ends of the failing pair were both set by the layout. The sample FIFO's
storage led the core by the 0.25 ns of the sample domain's test clock lead, and
the late end was a pair of spare flops. A dump of every sink's arrival on the
r31 layout put eight spare flops (clusters 10, 14, 27 and 38) at 3.40 to 3.53 ns
at slow, with every design flop of group 0 at 3.35 ns or earlier. These
clusters lie 400 um or more from any other flop, in the decoder's macro
column. The tree builder balances them on estimated wires with chains of
buffers at the end of long branches, and the router draws the branches round
the macros, longer than estimated.

Moving each far spare flop to the nearest leaf of its tree that feeds design
flops was tried first and stopped at the clock stage, since that leaf lay 895
to 1,202 um away. What was kept:

- The eco stage (``flow/r2/eco.tcl``) takes buffers out of branches that feed
  spare flops alone, the one nearest the flop first, until each spare flop
  arrives no later than its group's latest design flop on the extracted wires.
  Nine buffers went (0.10 to 0.15 ns each), in clusters 10, 14, 21, 27, 38, 41
  and 53.
- The sample domain's test clock leads the core by 0.15 ns instead of 0.25 ns.

.. code-block:: text

   clock report, layout of commit d70378b, slow corner, extracted wires
   set             sinks late_min late_max early_min early_max   skew
   clock:clk_core   8973    3.029    3.439    2.740    3.111  0.410   (func, shift and capture)
   group:0          2279    3.029    3.347    2.740    3.028  0.318
   group:1          2264    3.056    3.331    2.764    3.014  0.276
   group:2          2249    3.091    3.439    2.796    3.111  0.348
   group:3          2179    3.055    3.306    2.763    2.991  0.252

A core sized by the cells
-------------------------

Release 2.0's repairs and pool add 12.7% to the cells of the netlist that the
floorplan sizes (1,075,720 um2 at the floorplan, 1,212,130 um2 placed in r31),
where release 1.0's sizing allows 6%. A core sized by that growth is 2,047.7 um
a side and leaves 56 um to the pad ring on each side, against the 65 um of
release 1.0's supply ring and the 15 um of the pad stripes. The supply ring was
narrowed to two 12 um lines, 10 um from the core (54 um in all), and the core
was laid out twice. The clock tree came out 0.85 ns later at the core's mean
(3.98 ns against 3.13 ns), with 3,311 tree buffers against 3,085.

.. list-table::
   :header-rows: 1

   * - layout
     - core (um)
     - lead (ns)
     - utilization
     - setup (ns, flow)
     - clock report
   * - r31
     - 2,000.16 x 1,999.62
     - 0.25
     - 55.56%
     - +0.300
     - 0.642 ns in group 0, shift and capture
   * - larger core
     - 2,047.68 x 2,048.76
     - 0.15
     - not reached
     - -0.155 at the routing stage's check (``smp_i[1]``, 11 delay cells)
     - not reached
   * - larger core
     - 2,047.68 x 2,048.76
     - 0.25
     - 53.31%
     - +0.122
     - 0.709 ns in func, 1.018 ns in shift and capture
   * - larger core, spare trim
     - 2,047.68 x 2,048.76
     - 0.25
     - 53.31%
     - +0.122
     - 0.885 ns across ``clk_core`` in shift and capture, groups within 0.548
   * - kept
     - 2,000.16 x 1,999.62
     - 0.15
     - 55.49%
     - +0.316
     - 0.410 ns, every mode

The larger core passes the floorplan check, but its later tree narrows the
window of the sample inputs between functional setup and test-mode hold, and
it splits ``clk_core`` across groups by 0.885 ns in the test modes. Release 2.0
keeps release 1.0's core, and the utilization stays in ``signoff/pending``.

Search cancel case
------------------

One of the five surviving mutants holds ``obs_flush`` at 0 in the phase
search's cancel (``tone_phase.sv``, ``search_cancel``). Its flush comes only
when a slot's age runs out while its phase search is running, which no legal
input and none of the 1,353 flip cases made happen. Two cases were added to
``tests/upset/flips_guards.tsv``: slot 0's end-of-burst age inverted while its
search has candidate 30 in flight, in sparse traffic, so that the next burst
takes slot 0 again. Bit 1 expires the slot, and with the term held at 0 the
estimate left over from the flushed search completes the next burst with the
wrong phase.

.. code-block:: text

   pass correlator.slot_age_0@search:1 [bit 1, 1 to 3, 1 inside, held 2 gave nothing, 0 stray bytes,
        5 later records, error pulse after 1 cycles, error bit on 3]
   FAIL correlator.slot_age_0@search:1: mismatch at 93995.780 ns: record 3 (sequence 3) byte 4
        expected 44 got ee            (search cancel term held at 0)

``make search-cancel-case`` runs the case on release 2.0 and on a copy with the
term held at 0, and fails unless the first passes and the second fails. Given
bit 0's case instead, which does not expire the slot, it failed as it must.
With seeds 2, 3 and 4 the result was the same. The whole table passed
(1,355 of 1,355, 4 processes, 239 s). The sign-off's benches cannot make an
upset, so its mutants check still counts this mutant as a survivor, and the
row in ``signoff/pending`` now gives a ``tool:`` reason with this case standing
in.

Whole sign-off
--------------

``make r2-signoff JOBS=8 THREADS=8 SIGNOFF_ARGS=--record`` on the kept layout
ran the whole sign-off, the shift workload's power and drop and every project
check, in 40 minutes. It wrote release 2.0's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       18 of 18 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   19 of 28 items passed      (the bond pad row)
   OPEN  mutants      1 of 2 items passed        (all: 83.333 %, 25 of 30, the row of signoff/pending)
   PASS  lvs          24 of 24 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN tofino-r2 (not signed off): 28 passed; open: mutants, electrical; not applicable: rebuilt, levels, faults, record

Setup is +0.358 ns at slow in functional mode, from the posterior SRAM
``u_ldpc_dec.u_post.g_bank[1].u_high`` into the demodulator's column register
``g_column[3].data[113]``. Hold is +0.128 ns at fast in every mode, from
``u_sample_fifo.storage[6][11]`` to ``storage[7][11]``. Both goals are met
(+0.066 ns and +0.103 ns). The sign-off reads 0.302 ns of clock skew, 76,424
placed cells, 90.3 mW and 0.516% static drop under the workload, and 14.8 mW
and 0.081% under the shift workload. The draw of mutants left the same five
survivors as in run r31.

The project's checks on the same layout: the clock report passes in every
mode and corner, scan shift through the eight chains and the group balance
pass, TopMetal2 spacing holds, both four-state runs pass, the final netlist is
proved equal to release 2.0's RTL, the pool check passes (1,447 cells, 1.93%,
reach 245.4 um, 0 of 1,088 logic spares with a pin shut in) and fails on
release 1.2's pool (150), the six gate-level upset runs pass, the 175 cases and
the 1,355 flip cases pass (97 s with 8 processes), the search cancel case
passes and fails as it must, the guards held off give release 1.4's bench
logs and netlist, and the hand-off views, written again, pass 21 of 21 items
of the read-back. The floorplan check fails on utilization alone:

.. code-block:: text

   utilization 55.49 % (cells 1209160 um2, macros 921255 um2, core less keep-out 3839534 um2)
   FAIL utilization 55.49 % is not 53 % within one point

The bond pad row was tried again on this layout (run bondtry7, a copy of the
configuration with ``IO_BOND_u_pad_out_data_*/pad`` under
``[[timing.macro_pin]]``, ``--only electrical``), and the command refused it as
before.

Not run
-------

The kit's extra DRC rules and both antenna decks on this GDS are recorded in
run r33. A trial with the lead of 0.15 ns alone on release 1.0's core was
rebuilt by mistake before its clock report ran, so its figures are not known.
The release run from a clean clone has not run on this layout.
