r30: release 2.0's first layouts and its first whole sign-off
==============================================================

Release 2.0 is laid out again from its own netlist on release 1.0's floorplan
and flow, with the spare pool placed with the design (Physical design, section
Release 2.0). This record covers the trial layouts that set the flow, on
snapshots of ``r2/`` taken while the guards were written, and the first whole
sign-off of a layout of the guarded RTL.

Trial layouts
-------------

Each row is one ``make r2-gds THREADS=8`` from the stage that changed; "flow"
is the flow's own estimate on extracted wires, and "sign-off" a run of
``signoff run signoff/tofino_r2.toml --only timing,electrical``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reached
     - setup / hold (ns)
     - result
   * - 1
     - first plan, 48 clusters
     - routed
     - +0.294 at global route
     - the extraction refused the 306 unrouted tie nets of the pool
   * - 2
     - tie nets joined at the eco stage, obstructions on flipped cells, ties from Metal3, hold round at 0.14 ns
     - GDS
     - flow +0.068 / +0.140, sign-off +0.109 / +0.143
     - two SRAM inputs over the slew limit at slow (0.635 and 0.627 ns against 0.595 ns), reach 307 um at the channel ends
   * - A, B
     - placement driven by timing
     - eco
     - flow +0.233 and +0.031
     - rejected: the placer rebuilt the scan enable tree in A, and B gained nothing
   * - C
     - a second repair round to 0.3 ns setup and 0.14 ns hold
     - eco
     - +0.226 to +0.269, hold 0.096 to 0.162
     - kept
   * - 3, 4
     - C in the build; the pool plan's sampling of rows
     - routed
     - -0.417 at global route (run 4)
     - the test-mode latency of ``clk_core`` to the sample FIFO grew from 3.09 to 3.79 ns, and the sample inputs' delay chains with it
   * - 5 to 7
     - spare flop clock group by the majority of the 64 nearest flops, tie route retries
     - eco
     - flow +0.328 / +0.162
     - run 6: 1,942 violations from the retry obstructions; run 7: one pin shut in
   * - 8
     - four sites between spares, one tie net a retry
     - GDS
     - flow +0.163 / +0.163, sign-off +0.224 / +0.132
     - pool check passes (3,568 pins of 1,088 logic spares, none shut in), skew 0.398 ns

First whole sign-off
--------------------

``signoff run signoff/tofino_r2.toml -j 8`` on the layout of commit a7f7e4f's
RTL (``make r2-gds`` in 9 minutes 31 seconds):

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
         fail synth/test=config,then=malformed: fails from seed2, seed3: record of sequence 9 is missing before sequence 14
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   FAIL  goals        2 of 4 items passed
         fail setup_slack_ns: 0.055938 (at least 0.065917)
         fail hold_slack_ns: 0.089302 (at least 0.10293)
   SIGNOFF FAIL tofino-r2 (not signed off): 26 passed; failed: mutants, gatesim, goals, record; open: electrical

Structure, crossings (with the repair toggles' entry), equivalence, rtl,
frozen (outline, ports, pins and pin order of release 1.4), routing, DRC and
LVS passed. The figures: 76,808 placed cells, 90.8 mW, 0.54% static drop,
clock skew 0.617 ns.

The gate-level runs lost a sample word: with the guards' older synchronized
pointer at the sample FIFO's reader, the eight words filled in the
configuration-then-malformed run from random starts. The same seeds pass on
the RTL of release 1.4 and with the guards held off, and fail on the guarded
RTL. Commit 19afb70 gives the reader the newer pointer with a range check, and
the RTL runs of those seeds pass with it.

The worst setup paths are the sample inputs into ``u_smp_capture`` at slow in
functional mode (``smp_i[9]`` +0.056 ns, ``smp_q[0]`` +0.065 ns), and the worst
hold paths the same inputs at fast in shift and capture (``smp_sop`` +0.089 ns).
The window between them narrowed from 0.356 ns in trial 8 to 0.145 ns, with
the skew from 0.398 to 0.617 ns; run r31 takes up the closure.

Of the five mutant survivors, two stood in release 1.4's draw (a scale
register without reset, an SRAM read enable during writes), and three are new
in the draw: a reset synchronizer's first stage without reset, the
correlator's spare word stuck at 0 (which release 1.4's run proved
equivalent, and which this run left undecided) and the flush's cancel of a
phase search, which none of the 1,353 flip cases reaches.

An attempt to prove the last two survivors equal to the RTL by the
equivalence run, on a synthesis of each mutated copy, gave no proof: the job
of the netlist checks ended with no relation between the registers, and a job
with the three resets named used up its 1,800 s. A mutant that the bench
catches (the sample FIFO's read valid inverted) served as the bad input. Its
first run came out equal, which showed that the check's synthesis target had
remade the netlist from release 2.0's sources, and with the netlist compared as
a copy it came out unequal. The attempt was dropped, and the item stands open
in ``signoff/pending``.
