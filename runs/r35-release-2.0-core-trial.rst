r35: a third attempt at release 2.0's utilization, a core sized by the cells with the macros kept on the straps
===============================================================================================================

Release 2.0's final layout reads 55.49% utilization against the
specification's 53% within one point (run r32), and two trials of a core sized
by the measured growth (2,047.68 by 2,048.76 um, run r32) broke the clock
report. This record covers a third attempt, chosen from what those trials and
the layout's databases showed, in a clone of commit 0b196f2 with its own build
folder, ``make r2-gds THREADS=4``, and a partial sign-off of its last layout.
The attempt missed, and release 2.0 keeps release 1.0's core.

Where the area goes
-------------------

The floorplan check needs the cells at 1,152,093 um2 or less for 54.0% in
release 1.0's core (3,839,534 um2 less the keep-out, 921,255 um2 of macros).
The final databases of releases 1.0 and 2.0 (byte for byte those of runs r28
and r32) were read cell by cell, by instance name, fill, decap and tap cells
aside:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.0 (um2)
     - release 2.0 (um2)
   * - netlist, after resizing
     - 1,029,806
     - 1,060,638
   * - repair buffers (slew, capacitance, fanout, timing)
     - 45,248
     - 56,152
   * - clock tree
     - 29,609
     - 42,464
   * - hold cells
     - 16,170
     - 27,965
   * - spare pool
     - none
     - 21,940
   * - all (utilization)
     - 1,120,833 (53.19%)
     - 1,209,160 (55.49%)

With every repair, clock and hold cell of release 2.0 brought down to release
1.0's figures, the cells would stand at 1,173.6 thousand um2, 54.56%: the
guards' registers and logic (+30.8 thousand um2) and the pool (21.9 thousand)
alone take the layout past the bound. In release 1.0's core the bound can only
be met by taking cells out of the design or the pool, which the requirements
rule out, so the attempt grew the core instead.

The trials
----------

.. list-table::
   :header-rows: 1

   * - trial
     - core (um), supply ring
     - result
   * - 1
     - 2,034.24 x 2,033.64, the smallest side that leaves the check some
       margin; ring lines of 14 um, 12 um from the core
     - detailed routing left 43 violations on VDD, 42 of them TopVia1 cuts
       in a line at x = 1,628.1 to 1,629.4 um beside the strip column. The
       column stands on the core's east edge, and the TopMetal1 straps count
       from the west edge, so the column had moved 34.08 um against them.
   * - 2
     - 2,050.56 x 2,048.76, one strap pitch (50.4 um) wider, so that the
       column keeps its place on the straps; ring lines of 12 um, 10 um from
       the core
     - six TopVia1 violations at the west edge of the forward-metric macro,
       which moves by half the growth. The clock tree came out 1.2 ns later
       (4.13 to 4.33 ns against 2.94 to 3.17 ns at the clock stage): in this
       core the tree builder kept its 151.2 um between buffers, which release
       1.0's core had not let it keep, and built 42 levels against 38. The
       sample inputs missed setup by 0.739 ns at the routing stage's check.
   * - 3
     - as trial 2, the demodulator's macros 25.2 um back and 168 um between
       clock buffers, the spacing of release 1.0's tree
     - the tree 3.62 to 3.89 ns, still 0.7 ns late, and the sample inputs
       missed setup by 0.226 ns
   * - 4
     - 2,034.24 x 2,033.64 as trial 1 (clock stage alone: the tree 3.08 to
       3.32 ns, core sinks 0.15 ns later than release 2.0's), with the
       TopMetal1 straps, the observation pair and the demodulator's macros
       moved 34.08 um east with the column, so that every macro keeps release
       1.0's place against the straps; ring lines of 12 um, 10 um from the
       core
     - the pool plan found no spot within reach of all 24 of the scheduler's
       state registers, which spread over 422 um; with the plan's cluster for
       a state group at the middle of its span (by x + y and x - y) where the
       spot nearest its median falls short, the layout closed. It is read
       below.

Trial 4 gave 53.30% utilization, and the floorplan check passed (cells
1,195,476 um2, core less keep-out 3,971,387 um2). The clock report passed in
every mode at both corners, with 0.488 ns of skew across ``clk_core`` at
slow. The flow's estimate at the end of the eco stage was +0.396 ns of setup
and +0.161 ns of hold. The pool held 1,473 cells in 57 clusters.

The sign-off of trial 4 (``signoff run signoff/tofino_r2.toml -j 8``, release
1.4's final DEF from the stopped release run beside it as the frozen start)
was stopped after 23 checks. Besides the bond pad row, two failed:

.. code-block:: text

   FAIL  clocks       15 of 18 items passed
           fail slew/func/typ_1p20V_25C: 230.49 ps (at most 150), spare_c51_sdfrbp_0/CLK; 9 of 8961 pins over
   FAIL  frozen       3 of 4 items passed
           fail outline: 1 changes: core (was 399.84 400.68 2400.0 2400.3, is 383.04 381.78 2417.28 2415.42)

The clock slew came from the eco stage's spare flop clock trim, which took ten
buffers out and left the flops of clusters 10, 28, 38, 51 and 55 on long
unbuffered wires; a trim that puts a buffer back where a spare flop's slew
would rise over a bound was written and not run, because of the second
failure. The ``frozen`` table of release 2.0 keeps release 1.4's outline, and
the command's outline holds the core area as well as the die. No core other
than release 1.0's can pass it, and the two trials of run r32 would have
failed it too.

Decision
--------

Release 2.0 keeps release 1.0's core and the layout of run r32, and the
utilization stays a listed miss in ``signoff/pending`` with its best figure
(55.49%) and its cause. None of the trials' changes were committed. The other
20 checks of trial 4 that ran passed.

Not run
-------

Trial 4's sign-off did not reach DRC, LVS, IR drop, mutants, goals and record,
and the project's checks other than the floorplan check and the clock report
were not run on it.
