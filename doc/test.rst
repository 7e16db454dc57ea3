Test
====

TOFINO-CPD has full scan. Every flop but the two of the shift phase counter is
a scan flop on one of eight chains, and each chain lies inside one of four
stagger groups, two chains to a group. In shift the tester drives
``clk_core`` at 50 MHz, and the test controller lets one group take each pad
edge in turn, so that only a quarter of the flops switch at any edge. In
capture all groups take the same edge.

Scan chains
-----------

The layout flow swaps each flop for its scan twin after the floorplan (for
example ``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``) and connects all
scan enables to the ``scan_en`` pad, through a buffer tree of five levels
after placement (Physical design, section Test signals). Only the shift phase
counter (``u_test_ctrl.shift_phase``) stays a plain flop. After a first global
placement the flow stitches the chains by location, each chain inside its
group. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and chains 2g and
2g + 1 belong to group g. The chain description that comes with the netlist
lists the flops of each chain in shift order.

Each chain ends on a flop with a reset, so that the first bit of an unload
after a reset is known. A chain of decoder lanes alone, which has none, takes
the reset flop of its sibling chain that lies nearest to its ``scan_out`` pad.
Between the last flop and the pad an and2 gate on ``test_mode`` holds
``scan_out`` low in functional mode. The chains of the final netlist, as
written by ``scripts/chain_description.py``:

.. include:: chains.rst

The chains are balanced within 5%, so the longest holds at most 1.05 times the
flops of the shortest, and each group holds a quarter of the flops. Groups are
assigned by unit clock from one table at the top of ``tofino_core``, balanced
from the flop counts of the synthesis (run r03-phase-and-groups):

.. list-table:: Stagger groups
   :header-rows: 1

   * - group
     - clock
     - units
     - flops
   * - 0
     - ``clk_group0``
     - sample domain (through ``u_mux_sample`` in test mode), sample FIFO read
       side, ``ctrl_regs``, ``tone_corr`` with the phase estimate,
       ``out_framer``, ``test_ctrl``, demodulator column register 0
     - 2,132
   * - 1
     - ``clk_group1``
     - ``bcjr_demod``, ``burst_sched``
     - 2,201
   * - 2
     - ``clk_group2``
     - control of ``ldpc_dec``, lanes 0 to 7, demodulator column register 1
     - 2,155
   * - 3
     - ``clk_group3``
     - ``pkt_parser``, lanes 8 to 15, demodulator column registers 2 and 3,
       output domain (through ``u_mux_output`` in test mode)
     - 2,162

Each decoder lane has its own clock (``clk_lane[i]``) and each of the
demodulator's four column registers too (``clk_column[k]``), so that they can
move between groups. The balance is rechecked after each synthesis
(``scripts/scan_groups.py``), and the floorplan check fails a placed design
whose chains differ by more than 5%, whose chain leaves its group, or whose
scan flop is on no chain. With the table above the eight chains hold 1,066 to
1,101 flops, 3.3% apart.

Test control
------------

``test_mode`` and ``scan_en`` set the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - group gates
     - sample and output domains
     - reset pins
     - constraints
   * - functional
     - 0
     - 0
     - all open
     - ``clk_smp``, ``clk_out``
     - through the reset synchronizers
     - ``tofino_func.sdc``
   * - shift
     - 1
     - 1
     - one open at each pad edge
     - group 0, group 3
     - straight to the flops
     - ``tofino_shift.sdc``
   * - capture
     - 1
     - 0, timed as an input
     - all open
     - group 0, group 3
     - straight to the flops
     - ``tofino_capture.sdc``

In test mode the clock muxes ``u_mux_sample`` and ``u_mux_output`` clock the
sample domain from group 0 and the output domain from group 3, and each
``reset_sync`` passes its reset pin straight through. The pins therefore reset
the flops directly, and the synchronizer flops are ordinary chain flops whose
outputs nothing uses in test mode. The functional clock gates have
``scan_en`` as their test enable, so they are open through the whole shift and
follow their functional enables in capture.

The shift phase counter is two flops of ``u_test_ctrl`` on the ungated
``clk_core``. It is cleared while ``scan_en`` is low (and by ``rst_core_n``)
and counts pad edges while ``scan_en`` is high. Gate g is open while
``scan_en`` is low or the count equals g. The counter stays off the chains,
because a shift through it would change the order of the groups in the middle
of a load. A fault in it shows as wrong data on the chains.

Shift
-----

Number the pad edges from the last edge at which ``scan_en`` is low, which is
edge 0. The counter is 0 there, so edge 1 clocks group 0, edge 2 group 1,
edge 3 group 2, edge 4 group 3, edge 5 group 0 again, and so on. Edge k clocks
group (k - 1) mod 4, and a chain in group g shifts at edges 4j + g + 1 for
j = 0, 1, 2 and so on.

Each chain therefore shifts at 12.5 MHz from the 50 MHz pad clock, and
successive groups shift one pad period (20 ns) apart. The separation comes from
the pad clock, not from delays, so it is the same at every corner. At any flop
it is reduced only by the difference between group insertion delays, which the
0.6 ns skew budget bounds (Physical design, section Clocks). A chain never
leaves its group, so no shift path runs between groups, and the short hops
along a chain get hold buffers from the layout where they need them.

Capture
-------

While ``scan_en`` is low all four gates are open, and each pad edge clocks all
groups. The four group trees are balanced as one clock, so capture edges are
aligned within the 0.6 ns skew budget. Capture may last one pad edge or
several.

Tester protocol
---------------

The protocol assumes chains of length L (the longest chain, shorter chains
taking leading filler bits) and a chain c in group g = c / 2 (integer part).

1. Power the chip and drive ``clk_core`` at 50 MHz (20 ns, rising edges
   active). ``clk_smp`` and ``clk_out`` are not used in test mode.
2. Set ``test_mode`` high and keep it high for the whole test. Hold
   ``scan_en`` low for at least one pad edge, which clears the shift phase
   counter.
3. Hold the three reset pins high during shift, because in test mode
   they clear the flops directly. A pattern may drive them in capture.
4. Load: raise ``scan_en`` 0 to 8 ns after a pad edge (edge 0), and give 4L
   pad edges. Bit j of chain c, counted from the first bit shifted in, must be
   stable at ``scan_in[c]`` from 8 ns after edge 4j + g until edge 4j + g + 1.
   The first bit shifted in ends next to ``scan_out[c]``.
5. Lower ``scan_en`` 0 to 8 ns after edge 4L, the last shift edge of group 3.
6. Capture: apply the pattern's inputs 0 to 8 ns after a pad edge, and give
   one or more pad edges with ``scan_en`` low. Outputs are valid from 12 ns
   after the edge that launched them until the next edge.
7. Unload and load the next pattern: raise ``scan_en`` 0 to 8 ns after the
   last capture edge, which is edge 0 of the next load, and repeat from step 4.
   Bit 0 of the unload of chain c is the captured value of its last flop. It
   is valid at ``scan_out[c]`` from 12 ns after the capture edge until edge
   g + 1. Bit j + 1 is valid from 12 ns after edge 4j + g + 1 until edge
   4j + g + 5.

A tester that changes each ``scan_in`` pin 0 to 8 ns after each shift edge of
its chain (bit 0 together with ``scan_en``), and strobes each ``scan_out`` pin
15 ns after each shift edge of its chain (bit 0 after the capture edge), meets
these windows. They follow from the constraints of both test modes, which give
the scan, test and reset pins, and in test mode the functional pins too, 8 ns
of input and output delay against ``clk_core`` at 20 ns.

A load of chains of length L takes 4L pad cycles, 80 L ns at 50 MHz, where an
unstaggered shift would take L. A pattern with one capture edge takes 4L + 1
cycles, and P patterns with the final unload take

.. code-block:: text

   T = ( P x (4L + 1) + 4L ) x 20 ns

With the longest chain of 1,101 flops (8,650 scan flops, record r03), a load
takes 4,404 pad cycles (88.1 us) and each pattern 4,405 cycles.

Stagger by delay
----------------

A stagger built from delay cells inside one pad cycle was considered and not
used (Design review, row R10). Four gaps of at least 2.5 ns at the fast corner,
with 0.6 ns of spread, need about 3.1 ns each. The same delay cells are 2.24
times slower at the slow corner, and 2.48 times with the derates, so group 3
would land 3 x 3.1 x 2.48 = 23 ns after group 0, past the next cycle's group 0
edge at 20 ns. Using both pad edges with one delay closes only with less than
0.37 ns of spread between groups and an exact 50% duty cycle, which the 0.6 ns
skew budget and the different rise and fall delays of the input pads do not
allow. The pad clock stays at the specification's 50 MHz, and each chain
shifts at a quarter of it.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - covers
   * - floorplan check on the placed design
     - chain lengths within 5%, two chains a group, no chain across groups,
       every scan flop on a chain
   * - shift simulation through all eight chains on the final netlist
     - stitching, chain order, group order and the shift phase counter
   * - stagger measurement at the slow and fast corners
     - 2.5 ns between successive groups' edges at every flop
   * - bench run ``shift`` (random ``scan_in`` for 4,000 pad cycles at 20 ns)
     - activity of the shift workload for power and IR drop
   * - bench run ``stagger`` (400 shift edges at 20 ns after a decoded burst)
     - the output pins change only on the group 3 edges, so the shift phase
       counter steps through the groups in order

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic from the RTL and runs every bench run on each. In run
r06-third-full-signoff it proved mutants 1, 7 and 11 equivalent and left seven
survivors. The bench run ``stagger`` was added for survivor 98, and run
r09-fourth-full-signoff, on the same draw, left the other six.
The other six cannot be reached by a test of the pins, for the reasons in the
table. The mutants check run alone on the bench with ``stagger``
(``build/signoff/tests_4``) caught 27 of 30 mutants over all modules and 17 of
20 in control logic, against 27 and 16 before, and it left the same six
survivors.

.. list-table:: Survivors of the whole run
   :header-rows: 1

   * - number
     - draw
     - place
     - change
     - answer
   * - 5
     - all
     - ``rtl/burst_sched.sv:568``
     - ``region_scale`` is never reset
     - Not reachable. The scheduler writes the burst's MS_SCALE into
       ``region_scale`` when pass 1 starts, and the decoder first reads it
       at chunk 1, after that pass. The reset value is never read.
   * - 27
     - all
     - ``rtl/sram_512x64.sv:11``
     - ``A_REN`` of observation macro 0 stuck at 1
     - Not reachable. A write to the macro then also loads its read
       register. The demodulator takes each read word in the cycle after the
       read, and a write in that cycle changes the register only at its end.
       The written word is therefore seen only in cycles without a read,
       whose stages are not valid and change no metric, LLR or posterior.
   * - 29
     - all
     - ``rtl/reset_sync.sv:24``
     - bypass of ``u_sync_sample_core`` selected in functional mode
     - Not reachable without delays. The read side of the sample FIFO and
       the parser's synchronizer then leave reset at the release of the pins
       instead of two core edges later. The first word written after a
       release reaches the read side at least 30 ns and two core cycles after
       it, later than either release, and the records do not change. What
       the synchronizer adds is protection against a release close to a
       clock edge, which a simulation without delays does not show.
   * - 91
     - control
     - ``rtl/burst_sched.sv:499``
     - demodulator term of ``region_needed`` stuck at 1
     - Not reachable at the pins. The term frees a posterior region only
       after its burst entry has left it without ending chunk 3, which
       happens only when the entry meets an illegal state code. No input
       sequence leads to one. The upset cases reach it, and the 8 scheduler
       entry cases kill it (section Upsets, ``make upset-mutants``).
   * - 94
     - control
     - ``rtl/burst_sched.sv:320``
     - ``!framer_running`` stuck at 1 in ``frame_go``
     - Not reachable at the pins. The next record is then started in the
       cycle in which the framer reports ``frame_done``, one core cycle
       earlier. Every record keeps its bytes and its place, and the
       specification sets no cycle-exact spacing of records. The workload run
       with the mutant on printed 1,540 cycles a burst, as without it.
   * - 98
     - control
     - ``rtl/test_ctrl.sv:35``
     - bit 1 of the shift phase increment stuck at 0
     - Caught by ``stagger``. The counter then steps 0, 1, 0, 1, so groups 2
       and 3 never take a shift edge and the output port stops.
   * - 108
     - control
     - ``rtl/ldpc_schedule.sv:320``
     - ``guess_odd[step] != 3'd0`` stuck at 0 in the bank guess
     - Not reachable at the pins. The guess only chooses the write-back that
       the decoder prepares next, and the decoded bits do not depend on the
       order of a layer's reads and write-backs. The workload run with the
       mutant on printed 1,538 cycles a burst against 1,540, inside the
       specification's 1,600.

The workload figures with a mutant on come from the bench of the mutants
check of ``build/signoff/full3``, rerun with ``+test=workload`` and the
mutant's number.

Run ``stagger`` decodes the first burst of the ``phases`` case with
``out_ready`` low, so that its record waits in the output FIFO with byte 0 on
the port. It then raises ``test_mode``, drives ``clk_core`` at 20 ns, keeps
``scan_en`` low over three edges and shifts for 400 pad edges with
``out_ready`` high and random ``scan_in``. In test mode the output domain runs
on group 3, so the port may change only after edges 4j + 4, and it must change
after at least 8 of these 100 edges. The RTL and the synthesized netlist move
the waiting record (35 changes), and the final netlist, whose output flops lead
chain 7, moves chain data (100 changes). Both figures come from the runs of
``build/signoff/tests_2``. The run takes 42 us of simulated time.

Upsets
------

Every core state machine that meets an illegal state code must return to its
idle state in the next cycle, every count past the last step of a sequencing
counter must end its sequence, and the next record written must carry the
error bit (Specification, section Upsets). No input sequence leads there, so
the pins cannot test it. A build of the testbench with ``UPSET`` defined
deposits one illegal state code, or one count past the last step, into one
register of a unit that is busy with a burst (Testbench, section Upset run).
The deposit is a hierarchical assignment 1 ns after a falling edge of
``clk_core``, so the next rising edge starts from it. The build without
``UPSET``, which the sign-off and the netlist runs compile, holds no
hierarchical name.

``tests/upset/run_upsets.py`` builds the upset bench once from a patched copy
of the sources and runs every case of ``tests/upset/cases.tsv``, four at a
time. It prints ``pass CASE``, ``FAIL CASE: reason`` or, for a case of the
list given with ``--misses``, ``miss CASE: reason``, each with the bench's
summary, and exits 1 on a failure or on a listed miss that passed.
``make order-cases`` runs it on release 1.4's sources with
``tests/upset/misses_release_1.4.txt``, which lists no case, ``make
upset-cases`` on release 1.3's with ``tests/upset/misses_release_1.3.txt``, and
``make upset-cases-1.2`` on those of releases 1.1 and 1.2 with
``tests/upset/misses_release_1.2.txt``. All three are part of ``make ci`` and
take about 30 s each on 4 cores, the build included.

Registers
~~~~~~~~~

The case table was written from a reading of the RTL. It holds every state
register of the core's state machines and every sequencing counter whose
reachable range is smaller than its width, and the scheduler's two order
words. Each counter reaches one value past its last step, and only after that
step, so that value is out of range while the counter still counts.

.. list-table::
   :header-rows: 1

   * - unit
     - register (in ``u_core``)
     - width
     - legal codes or range while busy
     - values deposited
   * - packet parser
     - ``u_pkt_parser.state``
     - 2
     - 0 to 2 (idle 0)
     - 3
   * - scheduler entry 0 and 1
     - ``u_burst_sched.entry_state[0]``, ``[1]``
     - 4
     - 0 to 11 (idle 0)
     - 12 to 15
   * - demodulator
     - ``u_bcjr_demod.state``
     - 3
     - 0, 1, 3, 2 (idle 0)
     - 4 to 7
   * - decoder schedule
     - ``u_ldpc_dec.u_schedule.state``
     - 2
     - 0 to 2 (idle 0)
     - 3
   * - output framer
     - ``u_out_framer.state``
     - 2
     - 0 to 2 (idle 0)
     - 3
   * - output framer
     - ``u_out_framer.read_index``
     - 7
     - 0 to 96 (97 after the last read)
     - 97 to 127
   * - output framer
     - ``u_out_framer.byte_index``
     - 6
     - 0 to 35 (36 after the last byte)
     - 36 to 63
   * - decoder schedule
     - ``u_ldpc_dec.u_schedule.iteration``
     - 3
     - 0 to 3 in chunk 1, 0 to 2 in chunks 2 and 3
     - 3 and 4 in a chunk of 3, 5 to 7 in chunk 1
   * - scheduler
     - ``u_burst_sched.slot_order``, ``region_order``
     - 6
     - the 24 total orders of the four slots or regions
     - the 16 codes with a cycle among three held items, each word

The registers below are left out.

.. list-table::
   :header-rows: 1

   * - registers
     - reason
   * - ``slot_state`` and ``region_state`` of the scheduler
     - All four codes are legal states.
   * - parser ``sample_count``, ``words_left`` and ``drop_count``,
       demodulator ``symbol`` and the column jobs ``fill_job``, ``write_job``
       and ``complete_job``, decoder ``position``, the counters of the
       correlator and the phase estimate, framer ``column`` and
       ``record_number``
     - Every code is reachable.
   * - scheduler ``demod_pass`` and ``decode_iterations``, decoder
       ``iterations``
     - Settings of one pass or chunk, not counters. Every reader decodes
       ``demod_pass`` as 1 or not 1, and an odd iteration setting only changes
       the iteration count of one chunk, which still ends.
   * - decoder ``r1_k``, ``add_k``, ``track_k``, ``prep_k`` (0 to 5 of 8)
     - Tags of one read in the pipeline. They select a lane's q slot, but
       the remaining and pending masks set the sequence, so a bad tag spoils
       one burst's data only.
   * - FIFO pointers, output serializer
     - Every pointer code is used. The serializer is in the output domain.

An order word holds one bit for each pair of slots or regions, set when the
lower number came first. A code with a cycle stops the search for the oldest
item only where the cycle runs through items that are held, because an item
that is allocated gets its pairs written again. The order word cases therefore
use held traffic, in which ``out_ready`` stays low until the upset, so that the
framer stops inside record 0 and the regions and then the complete slots fill
up behind it. The trigger names the three held items (slots 1 to 3 complete,
regions 0 to 2 held), and the values are the 16 codes with a cycle among
exactly those three, which hold every cycle shape of the word.

Cases
~~~~~

A case is one register and one value, named ``register=value``, 175 in all.
The rows ``sched.slot_order_all`` and ``sched.region_order_all`` deposit the 32
codes with no oldest among four held items, once all four slots are complete
or all four regions held. Other sets of three held items do not come up in the
bench's traffic, because the scheduler allocates the lowest free item and the
stalled port holds the first region.
The run plays the first 10 bursts of ``traffic``. The trigger is armed as
burst 4 is sent (with the first burst in held traffic), and the value is
deposited on a chosen falling edge at which the case's condition holds. In a
loaded case the earlier bursts are still in the chip. In a sparse case burst 4
is sent into an empty chip, and the later bursts only after the unit has
recovered, so that the next record belongs to a burst accepted after the upset.
Each case checks:

- A state register holds its idle code in the next cycle. The read index ends
  the read at the next granted read, the byte index ends the record at the
  next byte written, and the iteration count ends the chunk within the layers
  left in its iteration. After an order word upset the held slots or regions
  have an oldest one in the next cycle.
- A unit reports the error within 2,000 cycles, and the first record written
  into the output FIFO after that carries the error bit. No other record
  carries it.
- The watchdog of the run does not expire.
- Only the burst that the unit held at the upset may be spoiled, and its
  outcome is counted: dropped, lost, cut short, whole or wrong. A parser upset
  must drop its burst and count it. Every other record must be the model's,
  and the records after a record cut short count it in their record numbers.
  After an order word upset every burst inside the core must give its exact
  record, in any order among themselves.
- At the end every unit is idle, and every observation slot and posterior
  region is free.

Results
~~~~~~~

The table gives the results of ``make order-cases``, ``make upset-cases`` and
``make upset-cases-1.2`` in the working build of run r26, and the outcome of
the unit's burst. The 111 cases of the first rows gave the same results on
releases 1.1 to 1.3 in run r23 and in a run of ``.ci/run`` on a clean clone of
commit 92db38b, and every case that is not an order word case gives the same
outcome on release 1.4 as on release 1.3.

.. list-table::
   :header-rows: 1

   * - register
     - cases
     - releases 1.1 and 1.2
     - release 1.3
     - release 1.4
     - outcome on release 1.4
   * - parser state
     - 1
     - pass
     - pass
     - pass
     - dropped and counted
   * - entry 0 and 1 state
     - 8
     - pass
     - pass
     - pass
     - lost
   * - demodulator state
     - 4
     - pass
     - pass
     - pass
     - whole 3, wrong 1
   * - decoder state
     - 1
     - pass
     - pass
     - pass
     - whole
   * - framer state
     - 1
     - listed miss
     - pass
     - pass
     - lost
   * - ``read_index``
     - 31
     - listed misses
     - pass
     - pass
     - wrong 16, whole 15
   * - ``byte_index``
     - 28
     - listed misses
     - pass
     - pass
     - cut short
   * - ``iteration``
     - 5
     - listed misses
     - pass
     - pass
     - whole
   * - ``slot_order``, ``region_order``, three held
     - 32
     - listed misses
     - listed misses
     - pass
     - every record, 16 in another order
   * - ``slot_order``, ``region_order``, four held
     - 64
     - listed misses
     - listed misses
     - pass
     - every record, 48 in another order

On releases 1.1 and 1.2 the framer state case fails on the record after the
upset, which belongs to a burst sent after the recovery:

.. code-block:: text

   FAIL framer.state=3: mismatch at 142735.780 ns: record 5 (sequence 5) byte 0
   expected 8f got 8b [1 inside, unit's sequence 4 lost, error bit on sequence 5]

The framer cleared ``check_sum`` at the end of each syndrome row only, so a
record aborted inside a row left its partial row sum to the first row of the
next record, whose ``parity_ok`` was then wrong. The three counters ended their
sequence only on an equal compare, so a larger value ran on to the wrap of the
counter with no error bit. The read index made up to 127 more reads, the byte
index wrote the record on and then again from byte 0, which sent bytes outside
a record or a record twice, and the chunk ran up to 7 more iterations. Release
1.3 fixes all four (Physical design, section Metal-only fixes). Its read index
fix leaves the read on ``column_last`` with the request low rather than on the
last check read, because an index of 127 wraps to 0 with the ending read, the
last beat is then taken for an information read, and the framer waited for a
check read that never came. A first form of the fix hung on that case.

The order word cases fail on releases 1.1 to 1.3. With no oldest among the
held items no burst is started, or no record framed, again, and no unit
reports an error. Release 1.4 sets the word to a total order in the next cycle
with no allocation of that word and flags the scheduler's error
(Specification, section Upsets), and passes all 96. The error bit stands on
the next record written, every burst inside the core gives its record, and 64
cases send the held bursts' records in another order than they arrived, which
the specification allows. Every run of the bench gives the same output on
release 1.4's sources as on release 1.3's, the throughput figure included
(1538 cycles a burst).

The netlist is run once as well. ``make upset-gates`` plays the first burst of
the ``phases`` case on the final netlist with the kit's cell models, forces the
read index nets to 100 over one core edge while the framer reads at index 40,
and checks that the region is released in the next cycle, that the framer
reports one error and that the record carries the error bit. On release 1.3's
final netlist it printed ``release 1 core cycles after the upset edge, 1
releases and 1 error pulses in all`` and ``byte 0 = 10001101``, and on release
1.2's it failed with the release 125 cycles later and no error bit.

``make order-gates`` runs the final netlist of release 1.4 twice in the same
way with ``tests/upset_gates/order_word_tb.sv`` on the ``traffic`` case, with
the port held until the upset. The region run sends 5 bursts, forces the
region order word to 2 (a cycle among regions 0 to 2) once regions 0 to 2 are
held and region 3 is free, and the slot run sends 9 bursts and forces the slot
order word to 16 (a cycle among slots 1 to 3) once slots 1 to 3 are complete
and slot 0 is not. Each checks the word after the upset edge, one error pulse
of the scheduler, every record out and equal to the model's but for the error
bit and the record number, and the error bit on one record. On release 1.3's
final netlist both fail: the words read 2 and 16 after the edge, no error
pulse comes, and 1 of 5 and 5 of 9 records come out.

Mutant 91 of the sign-off's draw (``tests/upset/mutants/91.patch``, the
demodulator term of ``region_needed`` at 1) passes every bench run, and
``make upset-mutants`` shows it killed by the 8 scheduler entry cases. The
region of the lost burst stays in flight and becomes the oldest region held,
so the framer never starts again.

The cases do not cover every point. Each case has one trigger point and one
seed, so an upset at another cycle of the same state is not run. A framer state
upset during FRAME_WRITE, a parser upset in CONFIG, upsets of idle units, two
upsets at once and upsets to legal codes are not run, and the bench simulates
two states only. The order word repair is run with the held sets that the
traffic gives (slots 1 to 3, regions 0 to 2, and all four of each). A cycle
with slot 0 or region 3 among three held items, both words upset at once and
an upset in a cycle with an allocation are not run. The random comparison of
the layout's netlist with the synthesis of the patched RTL and the equivalence
proof cover those states, and the plan review compared the planned gates with
the patched RTL on every state of each word's registers (Design review, row
O7). An upset to a legal code is outside the specification's
promise, and one was seen to stop the chip in the review (Design review, row
U5).

One-bit upsets of release 2.0
-----------------------------

Release 2.0 must survive a one-bit upset of any control register of the
specification's list (section Upsets in release 2.0). The upset bench of
release 2.0 (``r2/tb/tofino_tb.sv``, built with ``UPSET``) has a flip kind of
case for it: at the case's trigger it deposits the register's present value
with one bit inverted, in the register's own clock (core, sample or output),
and judges the run by the rule.

.. list-table::
   :header-rows: 1

   * - point of the rule
     - what the bench checks
   * - 1, 4
     - every record of a burst that the register's unit did not hold comes out,
       equal to the model's record but for the error bit, and the record number
       and drop count go on from an upset value with its offset
   * - 2
     - no more records are wrong, missing or cut short than the unit held
       bursts, a configuration packet cut by the upset is compared with the
       model's records made without its lost writes, and an idle framer may
       send one piece of a record that the next record cuts short
   * - 3
     - for a case marked must, an error pulse comes within the case's bound,
       and the error bit is set in the first record written after each pulse
       and in no other
   * - 4
     - at the end every slot and region is free, every unit idle, both FIFOs
       empty, no record open, and at least two later bursts came out exactly

``tests/upset/flips.tsv`` lists every bit of every listed register in each
phase in which it matters (one trigger a phase, for example the framer state
while idle, reading and writing, a FIFO pointer with the FIFO empty and partly
full, an order word with two, three and four items held): 1,113 cases. A case
is must (530) where a guard has to see the upset: a register of a parity group,
a FIFO pointer, a slot or region code, a start pulse, and every register whose
upset stopped the records or left an item held on release 1.4. Its bound is 16
core cycles where a parity bit, a check or a pointer repair sees it, and the
time-out plus 256 cycles where only a time-out does. Pipeline tags,
synchronizer stages, doubled flags, the order words, the capture registers and
the serializer are may (583). The reset synchronizers are not control registers
and are left out, as the header of the file says. ``tests/upset/flips_guards.tsv``
adds 242 cases on the guards' own registers (parity and mismatch registers,
timers, slot ages, start copies, repair toggles), all may: such an upset may
spoil the held burst and must then be reported, and must never stop the chip or
spoil another burst. Two of them expire slot 0's age while its phase search has
its last candidates in flight, with no other burst in the chip, so that the
next burst takes slot 0 again. They reach the flush's cancel of a running
search, which no pin-level bench can, and with that term held at 0 the estimate
left over from the flushed search completes the next burst with the wrong
phase (run r32).

``tests/upset/run_flips.py`` builds the bench once and runs the cases, eight at
a time. ``make flip-cases`` runs both lists on release 2.0 with
``tests/upset/flip_misses_release_2.0.txt``, and ``make flip-cases-1.4`` runs
``flips.tsv`` on release 1.4's sources with
``tests/upset/flip_misses_release_1.4.txt``. Both are part of ``make ci``.

.. list-table:: Flip cases (release 2.0 in run r37 at commit 8e839fe, release 1.4 in the working tree of commit a7f7e4f, 8 processes)
   :header-rows: 1

   * - sources
     - cases
     - passed
     - listed misses
     - time
   * - release 2.0
     - 1,355
     - 1,355
     - 0
     - 92 s
   * - release 1.4
     - 1,113
     - 598
     - 515
     - 109 s

Of release 1.4's 515 misses, 186 break the rule itself: the three U5 framer
flips, the framer's hand-shake pulses, passes and chunks that never end, units
without their done, entries on another burst, slot and region codes, the
correlator's lost end of a burst and lag, and the parser's leaked slots. The
other 329 keep the chip running but are not reported, because release 1.4 has
none of the guards that see them. The misses file gives the cause of each
group.

Each judge rule was seen to fail once: a record number shifted by two where
the upset shifted it by one, a drop count cleared on a parity failure, the
records of a cut configuration packet computed with its writes, a whole stale
record from an idle framer, three drops counted for one truncation, and a
guard register's spoiled burst with no error pulse.

A bench run without an upset must see no guard fire: built with
``GUARD_WATCH``, the bench fails a run in which ``unit_error`` is high outside
reset and test mode. ``make r2-guards-off-bench`` builds it so for every bench
run of release 2.0.

The framer state's upsets of design review row U5 also run at gate level on a
final netlist (``tests/upset_gates/framer_state_tb.sv``, ``+phase=idle``,
``read`` or ``write``). On release 1.4's final netlist each of the three stops
the port with no error bit.

Port resets of release 2.0
--------------------------

A sample or output reset alone must reach the core side of its FIFO only at
``clk_core`` edges (Specification, section Resets). Built with ``FIFO_WATCH``,
the bench fails a run in which the sample FIFO's ``read_valid`` or
``read_error``, its ``read_data`` while ``read_valid`` is high, or the output
FIFO's ``write_full`` or ``write_error`` changes in a time step with no rising
edge of ``clk_core``. Changes before the first release of the power-on reset,
while ``rst_core_n`` or the core's synchronized reset is low, and in test mode
are left out, because a core reset clears every core flop at once. The watch
reaches inside the design, which the sign-off's bench may not, so only the
project's own bench builds define it.

The run ``port_resets`` plays traffic with four sample resets and four output
resets alone, in a random order, each at its minimum length. Half of them fall
2 to 40 ps before or after a rising edge of ``clk_core``, and no reset edge
lies on a clock edge. The record checks stay in force, so a burst or record
may be lost only as the Specification, section Resets, states. The sign-off's
bench runs it after ``reset_all`` in that run's entry, without the watch.
``make r2-port-resets`` builds the bench with the watch and with
``GUARD_WATCH``, runs ``port_resets`` with seeds 1 to 8 on release 2.0, and
requires it to fail through the watch on release 1.4's RTL, whose port resets
clear the core side at the pad edge (``u_out_framer.u_fifo.write_full changed
from 0 to 1 between rising edges of clk_core`` with seed 1). Release 2.0's RTL
before the port clear failed the same way with every seed from 1 to 8, and a
copy of the FIFO with faults on ``read_data``, ``read_error`` and
``write_error`` failed on each of them.

The watch sees only the simulator's events. It cannot see a reset in the same
time step as a core edge, the simulator orders the events of a time step the
same way in every run, and setup or recovery at an edge is not modelled, so the
watch shows the cause of a split capture and the timing of the clear is left to
the timing checks. A single reset can pass unseen when the watched output
already stands at its reset value.

Release 1.1
-----------

The parity patch (Parity flag patch) changes the testbench of release 1.0
only by the run ``parity`` and by joining runs ``config`` and ``malformed``
in one entry, and every case's records differ from release 1.0's only in bit 2
of byte 0. The mutants check of the release 1.1 configuration, run on the
patched RTL with lock, design, bench and coverage alone (run r11-parity-eco),
caught 27 of 30 mutants over all modules and 17 of 20 in control logic. Two of the draw's mutants fell in the framer's new logic,
the compare that tells information from syndrome reads, and both were caught.
Its six survivors are the six of the table above, under other numbers (6 for 5
and 93 for 94), so the patch added none. Coverage on the patched RTL passed
its 90% bars, with 98.0% of lines and 97.2% of branches.

Release 2.0's draw over all modules (runs r30 to r32, and run r37 on the RTL
with the port reset clear, 25 of 30 caught) leaves five survivors, one more
than its bar allows. Four of them stand for the same reasons as the
survivors above, and one lies in a guard that only an upset can reach. The
port reset clear (section Port resets of release 2.0) added survivor 23, which
the run ``test_clear`` catches. The numbers are those of the draw on the RTL
with the clear, in which the read enable mutant is number 28 (26 in runs r30
to r32).

.. list-table:: Survivors of release 2.0's draw over all modules
   :header-rows: 1

   * - number
     - place
     - change
     - answer
   * - 3
     - ``r2/rtl/tone_phase.sv:374``
     - ``obs_flush`` stuck at 0 in ``search_cancel``
     - Reached only by an upset. The flush comes when a slot's age runs out,
       which a legal burst never lets happen while its phase search runs. The
       flip case ``correlator.slot_age_0@search:1`` kills it, and
       ``make search-cancel-case`` shows that, but a sign-off bench may not
       reach inside the design, so the sign-off cannot run it.
   * - 6
     - ``r2/rtl/burst_sched.sv:795``
     - ``region_scale`` is never reset
     - Not reachable, as number 5 above.
   * - 9
     - ``r2/rtl/tone_corr.sv:329``
     - ``spare_valid`` stuck at 0
     - Not reachable, by the rates read from the RTL. The correlator sends
       a word at most every fourth cycle, and each of the observation
       store's two entries reaches its macro within two cycles, since the
       demodulator's reads alternate between the two macros. The store
       therefore never drops its ready with the head word waiting, and the
       spare word is never loaded. The sign-off proved the same mutant
       equivalent on release 1.4's RTL and left it undecided on release
       2.0's.
   * - 23
     - ``r2/rtl/clear_sync.sv:25``
     - select of the sample clear's test-mode bypass stuck at 0
     - Caught by ``test_clear``. In test mode the sample clear then comes two
       core edges after ``rst_smp_n`` falls, so the parser takes the write at
       the head of the sample FIFO. The run's new CRC_INIT reaches the
       register, and the records after it lose ``crc_ok`` (``record 1
       (sequence 1) byte 0 expected 87 got 07``).
   * - 28
     - ``r2/rtl/sram_512x64.sv:11``
     - ``A_REN`` of observation macro 0 stuck at 1
     - Not reachable, as number 27 above.
   * - 27
     - ``r2/rtl/reset_sync.sv:11``
     - ``stage1`` of the core's reset synchronizer is never reset
     - Not reachable at the pins. The core then leaves reset one core cycle
       earlier, and the specification lets the first words after a release
       be lost, so no record changes.

Run ``test_clear`` follows ``reset_smp`` in that run's entry. It resets the
chip in test mode with ``scan_en`` low and ``clk_core`` at 20 ns, and drives a
configuration packet on the falling edges of ``clk_core``. The packet writes
the reset values of CORR_SHIFT, MS_SCALE and CRC_INIT and then 16'h1D0F to
CRC_INIT. ``rst_smp_n`` falls alone for 80 ns at the fifth falling edge after
that write, when it stands at the sample FIFO's head with ``read_valid`` high.
The chip then returns to functional mode, and every record of the workload
case must be the model's for registers at their reset values. The offset was
found by trial with seed 1:

.. list-table::
   :header-rows: 1

   * - falling edges after the write
     - RTL
     - RTL with the select tied to 0
   * - 0 to 3
     - pass
     - pass
   * - 4 and 5
     - pass
     - fail
   * - 6 to 8
     - fail
     - fail

At 4 and 5 the mutant's clear lets the parser take the write at the second or
the first core edge after the reset falls. The run with offset 5 passes on the
RTL with and without ``GUARDS_OFF`` with seeds 1 to 8, and fails on both
builds of a copy of the RTL whose sample clear has its bypass select tied to 0.
The mutants check of lock, design, bench, coverage and mutants
(``build/signoff/mut``) then caught 25 of 30 mutants over all modules and 17 of
20 in control logic, against 24 and 17 before, with four proved equivalent, and
left survivors 3, 6, 9, 27 and 28. The item therefore stays open at 83.3%
against its 85% bar. The offset is fixed in the testbench. If the sample path
gains two or more core cycles, the reset falls before the write reaches the
FIFO's head and the run passes on the mutant without notice, while a shorter
path makes it fail on the RTL.

Checks on bad inputs
--------------------

Each check that the project writes was run once on a copy of its input with
one fault put in. The copies were made from the synthesized netlist and the
final layout of the third whole sign-off run (record r06), and are kept in
``build/tests/faults`` only. On the unchanged inputs every command below
passed, apart from the four-state run of the r06 netlist, which failed on
``scan_out[7]`` and passes since the scan_out gate of round r07. The group balance check had
also failed on a real group table in record r03. The clock report's slew
limit first came only from clock-path limits, which the constraints do not
set, so the fault below passed its slew part. It now falls back to the
design's 1.0 ns limit, and a routed layout whose extraction fails stops the
report instead of falling back to estimated wires.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - printed
     - exit status
   * - floorplan check (``scripts/check_floorplan.tcl``), on the final
       database through ``CHECK_LAYOUT``
     - final database in which the scan input of
       ``strong_power[24]``, the second flop of chain 0, is moved onto the
       net that feeds the first, so that ``strong_power[22]`` leaves the chain
     - ``scan: chain 0 has 1065 flops in group 0``,
       ``FAIL 8649 of 8650 scan flops are on the chains``,
       ``floorplan check: failed for .../chain_bypass.odb``
     - 1
   * - clock report (``scripts/clock_report.tcl``), mode func, slow corner,
       wires from ``CLOCK_SPEF``
     - the report's own parasitics of the final database, in which the first
       node of the leaf clock net ``clknet_leaf_8_u_core__0916_`` carries
       2.24 pF instead of 0.45 fF
     - ``FAIL clock:clk_core skew 2.728 ns over 0.6 ns``, ``FAIL group:2 skew
       2.653 ns over 0.6 ns``, both ending at
       ``u_schedule.check_read_done``, one of the net's eight flops, and
       ``FAIL clock slew 3.542 ns at clkbuf_leaf_8_u_core__0916_/X over the
       limit of 1.000 ns`` at the net's driver and its eight clock pins
     - 1
   * - group balance (``scripts/scan_groups.py``)
     - synthesized netlist with the ``GCLK`` output of
       ``u_gate_group3.u_cell`` left open
     - group 3 with 0 flops, ``FAIL 2162 flops reach no group gate``,
       ``FAIL chains would run from 0 to 1101 flops, unbounded apart``,
       ``scan groups: failed``
     - 1
   * - chain description (``scripts/chain_description.py``)
     - final netlist in which flop 10 of chain 2
       (``u_obs.read_word[23]``, group 1) takes its scan input from flop 10
       of chain 4 (``g_column[1].data[49]``, group 2)
     - ``FAIL chain 2 starts at port scan_in[4], not scan_in[2]``,
       ``chain description: not written``
     - 1
   * - scan shift simulation (``tests/scan``, the command of
       ``make scan-shift`` with ``--netlist``)
     - final netlist with the D input of ``shift_phase[1]`` tied to 0, run
       against the chain description of the unchanged netlist
     - unload bits of every chain unknown or wrong (``chain 7: group 3, 1081
       flops, 2243 strobes, 2243 wrong``), ``SHIFT FAIL``
     - 1
   * - four-state run (``make fourstate`` with ``FOURSTATE_NETLIST``)
     - final netlist with the reset pin of the ``out_sop`` flop of the
       serializer tied high
     - ``unknown at 3.500 ns: out_sop is 0000000x`` beside the
       ``scan_out[7]`` failure of the r06 netlist, ``out_sop: 32524 strobes
       unknown``,
       ``FAIL fourstate netlist``
     - 1 (make returns 2)
   * - TopMetal2 spacing (``scripts/tm2_spacing.py``)
     - final GDS with a TopMetal2 strip of 2 x 100 um placed 3 um south of
       the 20 um supply line at y = 335.68 um
     - ``1 closer than 5 um over more than 50 um``,
       ``3.00 um apart between (434.84, 332.68) and (538.84, 335.68)``,
       ``TopMetal2 spacing fails in .../tm2_close.gds``
     - 1
   * - pin list (``scripts/pin_list.py``)
     - final DEF without the component ``IO_BOND_u_pad_scan_en``
     - ``FAIL u_pad_scan_en has no bond pad IO_BOND_u_pad_scan_en``
     - 1
   * - model self-test (``model/test_model.py``)
     - copy of the model beside a copy of the RTL package in which
       ``BASE_SHIFT`` row 2, column 3 holds 4 instead of -1
     - ``FAIL test_base_matrix``, ``FAIL test_word_limits_noisy``,
       ``2 of 16 tests failed``
     - 1
   * - patched copy of the sources (``scripts/eco_source.py``)
     - copy of the sources without ``rtl/out_framer.sv``
     - ``eco_source.py: .../rtl/out_framer.sv is missing from the copy``
     - 1
   * - netlist patch of release 1.1 (``scripts/eco_patch.py``), its own
       check on fresh patterns
     - patch with one added gate's master changed (``--break-patch master``)
       or one reconnection dropped (``--break-patch reconnect``)
     - ``self-check FAILED: 16 endpoints differ from the patched netlist``,
       and ``1 endpoints differ`` for the dropped reconnection
     - 1
   * - antenna decks (``scripts/antenna_decks.py``)
     - release 1.1 GDS read with a top cell that it does not hold
     - ``FAIL antenna kit: the deck stopped with status 1``, the same for
       the strict form
     - 1
   * - antenna decks, on small layouts with known cases
       (``tests/antenna/antenna_faults.py``, ``make antenna-faults``)
     - one gate of 0.13 um2 under 40 um2 of Metal1: with no diode, and with a
       diode of 1 um2 joined only through Via1 and Metal2 (and, as a control,
       joined by Metal1)
     - no diode: 7 markers from each deck (``Ant.b_Metal1`` to
       ``Ant.b_TopMetal2``); diode through Metal2: 0 from the kit's deck and
       7 from the strict form; control: 0 and 0
     - 0, since every deck gave what the case expects. A copy of
       ``scripts/antenna_decks.py`` whose strict form was the kit's deck
       unchanged printed ``FAIL higher_diode strict: 0 markers (none),
       expected some`` and exited 1
   * - spare check (``scripts/spare_check.py``), on small layouts with known
       faults (``tests/spares/spare_faults.py``, ``make spare-faults``)
     - three clusters among 4,000 cells, clean and with one fault each: a
       cluster short of its second flop, a cell out of reach, a pool over 2%
       and under 1%, an open spare input, a flop's scan enable tied high, a
       tie net with nine loads, a spare output on a cell of the design, and
       no pool at all
     - each fault fails its own check, for example ``FAIL ties: tie net
       spare_c02_lo0 of spare_c02_tielo_0 has 9 loads, limit 8``
     - 0, since every case was judged as expected. A copy of the check
       with the fanout test taken out printed ``FAIL tie_fanout``,
       ``spare faults: 9 of 10 cases as expected``, and exited 1. On the
       release 1.1 layout the check printed ``FAIL size: no spare cells named
       spare_* in 6_final.def`` and exited 1

   * - upset runs (``tests/upset/run_upsets.py``)
     - a case table whose parser case expects idle code 1; a framer that
       never sets ``error_sticky``; a testbench that holds slot 3 at the end;
       release 1.2's RTL; release 1.2's list of misses on release 1.3's RTL
     - ``the register is 0 in the cycle after the upset, not the idle code
       1``; ``the first record written after the error has the error bit
       clear``; ``observation slot 3 is held at the end of the run``; the
       counter and record checks of section Upsets; ``listed as an expected
       miss, but passed`` for each fixed case
     - 1 in each case
   * - layout netlist against the patched synthesis (``scripts/fix_check.py``)
     - release 1.2's final netlist, which lacks the fix, against the
       synthesis of release 1.3's RTL
     - ``layout against the patched netlist: 39 endpoints differ``, the
       framer's state, request, release, error, byte index and check sum and
       the decoder's state and error
     - 1
   * - spare choice of a fix (``scripts/spare_fix.py``)
     - a gate that loads ``read_index[5]``, which drives 8 loads already
     - ``spare fix: FAIL: net u_core.u_out_framer.read_index[5] would drive
       9 loads, more than 8``
     - 1
   * - spare check of a fix (``scripts/spare_check.py --used``, ``make
       upset-spare-check``)
     - release 1.3's layout with a table of used spares that leaves out
       ``spare_c13_nor2_0``
     - ``FAIL ties: input A of spare_c13_nor2_0 is on upset_layer_n, which no
       tie cell of the pool drives``, and two more for its other pins
     - 1
   * - read index upset on a final netlist (``make upset-gates``)
     - release 1.2's final netlist
     - ``FAIL: the region is released 125 cycles after the upset, not in the
       next cycle``, ``0 error pulses of the framer``, ``the record's error bit
       is clear``
     - 1
   * - order word upsets on a final netlist (``make order-gates``)
     - release 1.3's final netlist
     - ``FAIL: the region order word is 2 after the upset edge, not
       repaired``, ``0 error pulses of the scheduler``, ``1 records of 5 came
       out``; the slot run the same with 16 and 5 of 9
     - 2
   * - random comparison of a fix's layout netlist (``scripts/fix_check.py``)
     - release 1.3's final netlist against the synthesis of release 1.4's RTL
     - ``layout against the patched netlist: 10 endpoints differ``, the D
       inputs of ``slot_order[1]`` to ``[4]``, ``region_order[1]`` to ``[5]``
       and ``fsm_error``
     - 1
   * - tie slots of a fix (``scripts/spare_fix.py``)
     - two gates in ``spare_c00`` that each take a tie-high slot, where the
       cluster's tie-high net has one free slot
     - ``spare fix: FAIL: no tie net of level hi in spare_c00 with a free slot
       for spare_c00_xnor2_0/B``
     - 1
   * - spare check of two fixes (``make order-spare-check``)
     - release 1.4's layout with release 1.3's table of used spares alone
     - ``FAIL ties: input A1 of spare_c07_a21oi_0 is on
       u_core.u_burst_sched._0120_, which no tie cell of the pool drives``,
       and more for each of release 1.4's spares
     - 1
   * - upset cases with release 1.4's empty list
     - release 1.3's sources
     - ``FAIL sched.region_order=2: ... the regions held in the cycle after the
       upset have no oldest``
     - 1

The clock fault is placed in the parasitics, because a cell added to or
swapped in the database leaves its wires short of the new pins. The extraction
then fails, and the report falls back to wires estimated on global routes. The
clock slew line of the faulty run read 3.542 ns at the loaded flops and passed,
since the constraints give no clock slew limit. A first four-state copy, with
the reset of ``out_valid`` removed instead, passed on that output, because
``out_ready`` is high for the whole run and the first output clock edge loads
``out_valid`` low.
