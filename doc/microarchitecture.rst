Microarchitecture
=================

The chip is one flat level. The top module ``tofino`` holds the pad ring and
``tofino_core``. The core holds the units below, all with the same names as
their files in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``smp_capture``
     - clk_smp
     - registers the port and writes ``{sop, i, q}`` words into the sample FIFO
   * - ``async_fifo``
     - both sides
     - dual-clock FIFO with Gray pointers, used for samples (8 x 21) and output bytes (16 x 9)
   * - ``pkt_parser``
     - clk_core
     - splits bursts from configuration packets, allocates observation slots, counts drops
   * - ``ctrl_regs``
     - clk_core
     - CORR_SHIFT, MS_SCALE and CRC_INIT
   * - ``tone_corr``
     - clk_core
     - one 64-bit observation word a symbol
   * - ``bcjr_demod``
     - clk_core
     - forward and backward recursions, owns the observation, forward-metric and LLR memories
   * - ``ldpc_dec``
     - clk_core
     - layered min-sum, owns the posterior and check-state memories and arbitrates their ports
   * - ``burst_sched``
     - clk_core
     - slot and region bookkeeping, starts passes, chunks and records
   * - ``out_framer``
     - clk_core, clk_out
     - hard decisions, CRC, record assembly, output FIFO and byte serializer
   * - ``test_ctrl``
     - clk_core
     - stagger group gates, shift phase counter, test clock muxes, reset synchronizers

Memories are reached only through the wrappers ``sram_512x64``, ``sram_256x48``,
``sram_512x16`` and ``sram_64x64`` (ports ``clk``, ``enable``, ``write``,
``address``, ``write_data``, ``read_data``). A read returns its data in the
cycle after the access, and the data holds until the next read. Clock gates use
``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``), test clock
selection ``clock_mux``, synchronizers ``sync_2ff`` and resets ``reset_sync``.

Memory maps
-----------

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - word
   * - observation, two 512x64
     - macro k[0], address {slot[1:0], k[7:1]}
     - observation word of symbol k
   * - forward metrics, 256x48
     - k
     - four 12-bit state metrics, state p in bits [12p+11:12p]
   * - demodulator LLRs, 512x16
     - {buffer, k}
     - L(2k+1) in [15:8], L(2k) in [7:0]
   * - posteriors, four 64x64
     - bank c[0], address {region[1:0], c[4:1]}
     - 128 bits a bank, lane j in [8j+7:8j] holds P[16c + j]; the bank's first macro holds lanes 0 to 7
   * - check state, six 64x64
     - {region[1:0], m[3:0]}
     - 384 bits, lane i in [24i+23:24i] = {spare, sgn[7:0], idx[2:0], min2[5:0], min1[5:0]}; macro n holds bits [64n+63:64n]

A burst keeps one posterior region and the check-state rows of the same region
from its first pass until the framer has made its last read of the region (the
16 information columns in release 1.0, and the 81 syndrome reads after them in
release 1.1, see Parity flag ECO). Region
and observation slot are allocated independently.

Unit ports
----------

All handshakes between core units are synchronous to the core clock. A pulse
lasts one cycle. ``*_start`` is accepted only while the unit's ``*_busy`` is
low.

Parser to scheduler and correlator:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``slot_available``, ``slot_next[1:0]``
     - scheduler to parser
     - a free observation slot exists, and its number
   * - ``burst_take``
     - parser to scheduler
     - pulse: a burst header took ``slot_next``
   * - ``burst_channel[9:0]``, ``burst_sequence[7:0]``, ``burst_drops[2:0]``, ``burst_ms_scale[1:0]``, ``burst_crc_init[15:0]``
     - parser to scheduler
     - valid with ``burst_take``
   * - ``burst_abort``
     - parser to scheduler and correlator
     - pulse when the burst being received is truncated, which frees its slot
   * - ``sample_valid``, ``sample_i[9:0]``, ``sample_q[9:0]``, ``sample_first``, ``sample_slot[1:0]``, ``sample_shift[2:0]``
     - parser to correlator
     - one sample of an accepted burst, with ``sample_first`` on sample 0
   * - ``obs_done``, ``obs_done_slot[1:0]``, ``obs_done_phase[4:0]``
     - correlator to scheduler
     - pulse: the demodulator has accepted symbol 255 of the burst in that
       slot, and the burst's phase estimate q is known

Correlator to demodulator: ``obs_write_valid``, ``obs_write_ready``,
``obs_write_slot[1:0]``, ``obs_write_symbol[7:0]``, ``obs_write_data[63:0]``.
The demodulator buffers up to two words and writes them in cycles in which its
own reads leave a macro free. A pass never starts on a slot while a buffered
word of that slot is unwritten.

Scheduler to demodulator: ``demod_start``, ``demod_pass[1:0]`` (1 to 3),
``demod_slot[1:0]``, ``demod_region[1:0]``, ``demod_buffer``,
``demod_phase[4:0]`` (the burst's q), ``demod_busy``, ``demod_done``.

Scheduler to decoder: ``decode_start``, ``decode_region[1:0]``,
``decode_iterations[2:0]``, ``decode_first`` (the region's check state is
empty for the first iteration), ``decode_scale[1:0]``, ``decode_busy``,
``decode_done``.

Scheduler to framer: ``frame_start``, ``frame_region[1:0]``,
``frame_channel[9:0]``, ``frame_sequence[7:0]``, ``frame_drops[2:0]``,
``frame_crc_init[15:0]``, ``frame_busy``, ``frame_release`` (pulse: the
framer's last read of the region is granted and the region is free),
``frame_done``. ``frame_busy`` stays high until ``frame_done``.

Posterior column ports of the decoder, one for the demodulator and one for the
framer:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``*_post_request``
     - access wanted this cycle
   * - ``*_post_write``
     - write (demodulator only)
   * - ``*_post_region[1:0]``, ``*_post_column[4:0]``
     - region and block column (in release 1.0 the framer asks only for columns 0 to 15)
   * - ``*_post_write_data[127:0]``
     - lane j in [8j+7:8j]
   * - ``*_post_grant``
     - the access is made at the end of this cycle
   * - ``*_post_read_data[127:0]``
     - valid in the cycle after a granted read

In each bank the demodulator goes first, the decoder's own traffic second and
the framer last. In a cycle that the demodulator takes, the decoder keeps
using the other bank.

Scheduling
----------

Two bursts are in flight at most. The scheduler keeps, for each burst, the
next step of ``pass 1, chunk of 4, pass 2, chunk of 3, pass 3, chunk of 3`` and
starts the demodulator and the decoder as soon as each is idle and a burst is
waiting for it. The demodulator serves bursts in flight before it starts pass 1
of a new one. A new burst starts when fewer than two bursts are in flight, a
complete burst is waiting in an observation slot, and a posterior region is
free. The observation slot is released when pass 3 ends, the region when the
framer has read it, and the framer takes finished bursts in the order in which
they arrived. Each burst's result is independent of this timing.

Each pass reads the observation slot forward and backward once. The forward
pass of passes 2 and 3 reads each block column of the posterior region, writes
``La = P - L_old`` back in its place, and feeds ``La`` to the recursion. The
backward pass reads ``La`` again, writes the new LLRs to its LLR buffer and
writes ``La + L_new`` to the region. Column 31 is the exception: the backward
pass starts with it, so its ``La`` stays in a column register and is neither
written nor read again, which saves two port accesses a pass. Pass 1 writes
only ``L1`` to both.

Demodulator
-----------

A symbol goes through nine pipeline stages from its issue to its LLR write,
one of them the carrier phase rotation behind the observation read register,
and the backward recursion issues symbol 255 in the cycle after the forward
recursion issued it, so a pass takes 524 cycles (pass 1) or 525 (passes 2 and
3) when every posterior request is granted at once. Every posterior request
leaves the unit from a flip-flop and is held until granted, and a late grant
only delays the issue of symbols. The add-compare-select keeps four 12-bit
metrics modulo 4,096. The offset between the two halves is tracked in a
20-bit register, walked forward from the live metrics and backward from the
stored metrics of consecutive symbols, and limited to 4,095 before the LLR
step. The limit is exact, because the relative branch values of one symbol
stay within 1,011, so an offset of 4,095 or more selects the same half in both
maxima.

Decoder
-------

A posterior read passes four stages: the memory access, a register right
behind the macro, rotation with the subtraction of the old message, and the
compare-select that tracks min1 and min2. The first write-back of a layer can
issue five cycles after its last read. Each lane stores the ``q`` values of two
layers. Every cycle the decoder issues at most one read and one write, to
different banks and never to the bank that the demodulator has taken, and a
layer's reads and write-backs may go in any order because the minimum's tie
is broken by position, not by arrival. A 32-bit mask marks the columns read by
a finished layer and not yet written back, and a read of a marked column
waits. In this matrix only column 16 is shared by layers that can be in flight
together (rows 15 and 0 at each iteration boundary).

The decoder's layer pipeline reads a layer's check-state word once at its start
and writes it once at its end, through a one-word write buffer that gives way
to check-state reads. A layer's first posterior read to its last write-back
takes at most 20 cycles when the demodulator leaves the ports free. Each cycle
in which the demodulator takes a bank that a write-back waits for adds one. A
column read that finds the same column still waiting to be written by an
earlier layer stalls until that write is made.

Clocks and resets
-----------------

``test_ctrl`` drives four group clocks from ``clk_core`` through group gates.
In functional mode and capture all four are open. In shift (``scan_en`` high) a
two-bit phase counter, which is cleared while ``scan_en`` is low and is on no
chain, opens one gate a pad clock edge, groups 0, 1, 2, 3 in turn. In test mode
(``test_mode`` high) the sample domain is clocked from group 0 and the output
domain from group 3 through ``clock_mux``, and every ``reset_sync`` passes its
pad straight through.

.. list-table::
   :header-rows: 1

   * - reset output
     - clock
     - from
     - clears
   * - ``rst_core_sync_n``
     - core
     - rst_core_n
     - every core unit
   * - ``rst_sample_side_n``
     - sample
     - rst_smp_n and rst_core_n
     - capture registers, sample FIFO write side
   * - ``rst_sample_core_n``
     - core
     - rst_smp_n and rst_core_n
     - sample FIFO read side, and the parser, which then waits for a header
   * - ``rst_output_side_n``
     - output
     - rst_out_n and rst_core_n
     - output FIFO read side, serializer
   * - ``rst_output_core_n``
     - core
     - rst_out_n and rst_core_n
     - output FIFO write side

Each is asserted asynchronously and released by two flip-flops of its clock, so
a reset of either side of a FIFO empties the whole FIFO. While the read side is
in reset the FIFO reads as empty, and while the write side is in reset it reads
as full. The framer therefore stalls during an output reset as it does under
``out_ready`` low, and the serializer, after its own reset, discards FIFO words
until one carries the record start mark.

Stagger groups are assigned by a table of unit clocks at the top of
``tofino_core``, balanced from the flop counts of the synthesis (run
``r03-phase-and-groups``). The sample domain and the core-side reset
synchronizers are in group 0 and the output domain in group 3 through
``test_ctrl``.

.. list-table::
   :header-rows: 1

   * - group
     - unit clocks
     - flops
   * - 0
     - sample domain, sample FIFO read side, registers, correlator with the
       phase estimate, framer, demodulator column register 0
     - 2,132
   * - 1
     - demodulator, scheduler
     - 2,201
   * - 2
     - decoder control, lanes 0 to 7, demodulator column register 1
     - 2,155
   * - 3
     - parser, lanes 8 to 15, demodulator column registers 2 and 3, output
       domain
     - 2,162

``ldpc_dec`` has a control clock and one clock a lane
(``clk_lane[LANES-1:0]``), and ``bcjr_demod`` a clock for each of its four
column registers (``clk_column[3:0]``), so that these can move between groups.

The scan chains are not in the RTL, where ``tofino_core`` drives each
``scan_out`` low. The layout flow swaps the flops for scan flops, stitches the
eight chains inside the groups and puts a gate on ``test_mode`` in front of
each ``scan_out`` pad (Test, section Scan chains).

Release 2.0
-----------

Release 2.0 is built from its own source tree ``r2/`` (``r2/rtl``, ``r2/tb``,
``r2/model``, ``r2/tests/cases`` and ``r2/design.json``). It holds release
1.0's RTL with the parity flag, the counter and state recovery and the order
word repair of releases 1.1 to 1.4 written into the units, and the guards of
this section. Releases 1.0 to 1.4 keep building from ``rtl/`` and
``eco/*.patch``.

The guards are enabled by ``GUARDS`` in ``tofino_pkg``, which is 1 unless the
macro ``GUARDS_OFF`` is defined. Every guard register stands in a generate
block that is empty with ``GUARDS_OFF``, and every guard term is qualified by
``GUARDS``, so the RTL is then that of release 1.4 with the port reset clear of
subsection Port resets. ``tests/guards_off/port_clear.patch`` writes that clear
into a copy of release 1.4's patched RTL, the equivalence run proves the
synthesis with ``GUARDS_OFF`` against the copy, and every bench run gives the
copy's log line for line (``make r2-guards-off``).

A guard acts through its unit's illegal-code path, which returns the unit to
idle, gives up what it holds and raises ``fsm_error`` for one cycle, so a guard
that fires has the effect of an illegal state code. The framer ORs every unit's
``fsm_error`` into the error bit of the next record. A guard that fires while
its unit is idle, or in the cycle after a start, only reports, because there is
then no pass, chunk or record of its own to end. Each unit holds the guards back
in the cycle after one has fired. Where two guards see one upset in adjacent
cycles (a read index out of range and the parity of its group), both pulses
come before the next record, which alone carries the error bit.

Port resets
~~~~~~~~~~~

The core side of each port FIFO has the core reset as its asynchronous reset
and a clear from ``clear_sync`` as a synchronous one. ``clear_sync`` takes the
port's reset (with ``rst_core_n``) through two flip-flops of group 0, which the
core reset clears, and its test bypass passes the pad in test mode as
``reset_sync`` does. The parser takes ``sample_clear_n`` directly as its
truncation request.

.. list-table::
   :header-rows: 1

   * - reset output
     - clock
     - from
     - clears
   * - ``rst_core_sync_n``
     - core
     - rst_core_n
     - every core unit, asynchronously
   * - ``rst_sample_side_n``
     - sample
     - rst_smp_n and rst_core_n
     - capture registers, sample FIFO write side, asynchronously
   * - ``sample_clear_n``
     - core
     - rst_smp_n and rst_core_n
     - sample FIFO read side at clock edges, and the parser's packet, which is
       truncated
   * - ``rst_output_side_n``
     - output
     - rst_out_n and rst_core_n
     - output FIFO read side, serializer, asynchronously
   * - ``output_clear_n``
     - core
     - rst_out_n and rst_core_n
     - output FIFO write side at clock edges

While its clear is asserted the core side holds ``read_valid`` and
``read_error`` low, or ``write_full`` high and ``write_error`` low. The port
side's reset reaches the core side only through the pointer, toggle and
``read_live`` synchronizers, whose outputs pass one register before they reach
a FIFO output. The clear's synchronizer and a pointer synchronizer can take the
same pad edge one cycle apart, so a FIFO output can first show the port's
reset at the edge at which the clear is asserted at the latest, and the hold
covers it. The flip-flops are cleared at the next edge.

Parity groups
~~~~~~~~~~~~~

Each group has a parity register, loaded at every edge with the parity of the
group's next value, and a mismatch register, loaded with the parity of the
group's present value against the parity register. The unit acts on the
mismatch register, two edges after an upset, so no parity tree lies on a path
into the group's own registers, and the unit takes one step from the upset value
before that. Where a group's next value depends on a late signal
(``frame_post_grant`` in the framer, ``layer_complete`` and the write-back
choice in the decoder), the parity is formed from registers for each outcome
and selected by the late signal. Each parity register resets to the parity of
its group's reset value.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - bits
     - action
   * - ``pkt_parser``
     - ``state``, ``burst_open``, ``burst_slot``, ``sample_count``,
       ``words_left``
     - 23
     - idle; the packet is truncated (and a burst dropped and counted) only
       while ``burst_open`` is set and ``state`` is in its burst state
   * - ``pkt_parser``
     - ``drop_count``, ``stored_drops``
     - 6
     - report only, the count goes on
   * - ``tone_corr``
     - receive group: ``burst_open``, ``sample_count``
     - 11
     - the correlator's burst is closed, and its slot is left to the
       end-of-burst time-out
   * - ``tone_corr``, ``tone_phase``
     - completion group: ``collecting``, ``collect_slot``, ``search_active``,
       ``search_index``, ``search_slot``, ``last_pending``, ``last_slot``,
       ``estimate_pending``
     - 15
     - the completion state is cleared as by ``obs_flush`` of every slot
   * - ``burst_sched``
     - each entry's ``entry_state``, ``entry_slot`` and ``entry_region``
     - 8 each
     - the entry is freed, and its slot and region once no unit uses them
   * - ``burst_sched``
     - each ``slot_state`` and each ``region_state``
     - 2 each
     - the code is rebuilt from its users (below)
   * - ``burst_sched``
     - ``framer_running``, ``frame_region``, ``receive_slot``
     - 5
     - ``receive_slot`` is taken from the parser's slot and ``framer_running``
       from the framer's busy
   * - ``bcjr_demod``, ``bcjr_columns``
     - ``state``, ``symbol``, ``slot``, ``buffer``, ``first_pass``, and
       ``first_pass``, ``fill_job``, ``write_job``, ``complete_job``,
       ``post_region`` of the columns
     - 36
     - the pass ends
   * - ``ldpc_schedule``
     - ``state``, ``iterations``, ``iteration``, ``position``, ``region``,
       ``first_chunk``
     - 15
     - the chunk ends
   * - ``ldpc_schedule``
     - ``pending``, ``entry_ready``, ``entry_position``, ``write_full``,
       ``prep_valid``, ``prep_entry``, ``prep_k``, ``prep_bank``,
       ``write_held_column``
     - 40
     - the chunk ends
   * - ``ldpc_schedule``
     - ``outstanding``
     - 32
     - the chunk ends
   * - ``out_framer``
     - ``state``, ``frame_post_request``, ``frame_post_region``, ``column``,
       ``column_high``, ``read_index``, ``byte_index``
     - 23
     - the read or record ends and the region is released
   * - ``out_framer``
     - ``record_number``, ``error_sticky``
     - 9
     - report only, the count goes on

A slot or region code whose parity fails is rebuilt from its users: filling
while ``receive_slot`` names the slot and no entry holds it, started while an
entry holds the slot, in flight while an entry holds the region, framing while
the framer reads it, and free otherwise. A READY slot or FINISHED region that
fails its parity is lost with its burst. Because a code can take one wrong step
before its mismatch register acts, each code is also compared with its parity
register in the same cycle, and a code that fails that compare is kept out of
allocation and out of the choice of the next pass, chunk or record. The order
words keep release 1.4's repair, written as a test for held items with no
oldest among them.

Consistency checks
~~~~~~~~~~~~~~~~~~

These need no register, because each condition never holds in operation. They
act at the first edge.

.. list-table::
   :header-rows: 1

   * - unit
     - condition
     - action
   * - ``burst_sched``
     - an entry in a run state of the demodulator (decoder) while its busy, its
       start and its done are low
     - the entry is freed
   * - ``burst_sched``
     - ``framer_running`` while ``frame_busy``, ``frame_start`` and
       ``frame_done`` are low
     - ``framer_running`` is cleared
   * - ``burst_sched``
     - a region framing that the framer does not read
     - the region is freed
   * - ``burst_sched``
     - a free slot or region that an entry, the parser or the framer holds
     - the code is rebuilt and kept out of allocation in that cycle
   * - ``burst_sched``
     - a unit started with fields that disagree with its entry, or an entry
       whose region is not in flight or is shared with the other entry
     - the unit is aborted, and no entry starts it
   * - ``out_framer``
     - ``state`` reading with ``frame_post_request``, ``frame_release`` and
       ``column_last`` low
     - the read ends and the region is released
   * - ``bcjr_demod``
     - flushing with an empty pipeline, no posterior request, no column write
       waiting and ``write_job`` short of its end
     - the pass ends

Start checks
~~~~~~~~~~~~

``demod_start``, ``decode_start`` and ``frame_start`` each have a copy in the
scheduler's guard block, loaded with the same next value and sent beside the
start (``demod_start_check``, ``decode_start_check``, ``frame_start_check``). A
unit takes a start only while both are high and reports when they differ, so an
upset of either register neither starts a unit on stale fields nor goes unseen:
a lost start leaves an entry on an idle unit, which the first consistency check
frees.

Time-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - unit
     - counts while
     - limit
     - bits
     - action
   * - ``pass_timer``
     - ``burst_sched``
     - an entry is in a pass run state
     - 1,024
     - 10
     - ``demod_abort`` pulse into ``bcjr_demod``'s illegal-code path
   * - ``chunk_timer``
     - ``burst_sched``
     - an entry is in a chunk run state
     - 2,048
     - 11
     - ``decode_abort`` pulse into ``ldpc_schedule``'s illegal-code path
   * - ``read_timer``
     - ``out_framer``
     - ``state`` is reading
     - 2,048
     - 11
     - the read ends and the region is released
   * - ``slot_age`` with ``age_prescale``
     - ``burst_sched``
     - a slot is filling and the parser's ``burst_open`` no longer holds it
     - 129 to 192
     - 2 a slot, 6 shared
     - the slot is freed and ``obs_flush`` with its number clears the
       correlator's and the phase estimate's state of that slot

The correlator keeps ``last_slot``, the slot of the last word written. An
observation is complete only when ``last_slot`` equals the slot of the phase
estimate. When a last word and an estimate of different slots meet, the
estimate is dropped with an error and the last word is kept, so that a stale
estimate cannot complete a later burst with the wrong phase.

FIFOs
~~~~~

Each side of ``async_fifo`` keeps a parity bit with its binary pointer, loaded
with the parity of the pointer's next value. The check is combinational and
acts at the first edge after an upset, before the Gray pointer, which is loaded
from the binary one at every edge, takes it in: a binary pointer that fails its
parity is rebuilt from its Gray pointer in that cycle, with the address and the
increment taken from the rebuilt value, and a Gray pointer that differs from the
Gray code of its binary pointer is reloaded from it. The read side of both FIFOs
and the write side of the output FIFO use the older of their last two
synchronized pointers, so an upset of a synchronizer stage, which lasts one
cycle, never moves ``empty`` or ``full`` the wrong way. ``full`` and ``empty``
are kept in two copies, and either copy stops a write or a read. The output
FIFO's write side reads as full until its read side's reset has ended. Each
side toggles a register when it repairs a pointer, and the toggle is taken into
the other clock by a ``sync_2ff`` and an edge detector, so one repair gives one
error pulse at the core side: the sample FIFO's ``read_error`` goes to
``unit_error`` and the output FIFO's ``write_error`` to the framer.

The sample FIFO's write side (``WRITE_WAITS`` = 0) uses the newer synchronized
read pointer and does not wait for the read side's reset. With the older pointer
the extra round trip filled the eight words at the full port rate and dropped
samples, and the wait broke the rule of section Resets that a sample word is
taken from the fourth edge after the resets. A false full on that side drops
one word at capture either way.

Cost and placement
~~~~~~~~~~~~~~~~~~

Synthesis of ``r2/rtl`` gives 138 more registers with the guards than with
``GUARDS_OFF`` (8,826 against 8,688).

.. list-table::
   :header-rows: 1

   * - unit
     - guard registers
     - stagger group
   * - ``burst_sched``
     - 66
     - 2 (unit clock ``clk_guard``)
   * - output FIFO
     - 22
     - 0 (core side), 3 (output side)
   * - ``out_framer``
     - 16
     - 0
   * - sample FIFO
     - 13
     - 0
   * - ``ldpc_dec``
     - 7
     - 2
   * - ``tone_corr``
     - 7
     - 0
   * - ``pkt_parser``
     - 4
     - 3
   * - ``bcjr_demod``
     - 3
     - 1

The scheduler's guard registers have a unit clock of their own in the stagger
table of ``tofino_core``, in group 2, because group 1 holds the longest chains.
