TOFINO-CPD specification
========================

TOFINO-CPD demodulates and decodes 4-CPFSK bursts from a channelizer FPGA. Each
burst of 1,024 complex samples carries one codeword of a rate-1/2 quasi-cyclic
LDPC code. A max-log BCJR demodulator and a layered normalized min-sum decoder
exchange soft information over three demodulation passes and ten decoder
iterations. The chip checks the CRC of the 256 information bits and sends a
36-byte record with status and payload to the board. This document defines the
function bit-exactly. The reference model in ``model/`` implements it, and the
RTL must produce the same output records for the same sample stream.

The pins and their timing are given in Interface, and the physical plan,
clocking, test and power in Physical design and Test.

Sample port and packets
-----------------------

The sample port is sampled on the rising edge of ``clk_smp``. A word is present
when ``smp_valid`` is high. ``smp_i`` and ``smp_q`` are two's-complement
10-bit values. The port has no flow control, and words with ``smp_valid`` low
are ignored wherever they fall.

A packet starts with a header word, flagged by ``smp_sop``. The header's 20 bits
are ``H = {smp_i, smp_q}``.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - burst (type 0)
     - configuration (type 1)
   * - H[19:18]
     - 2'b00
     - 2'b01
   * - H[17:8]
     - channel number
     - ignored
   * - H[7:0]
     - sequence number
     - number of write words N

Types 2 and 3 are malformed. A burst header is followed by exactly 1,024
sample words, and a configuration header by exactly N write words (none for
N = 0). A write word W carries the register address in W[19:16] and the data in
W[15:0].

A word with ``smp_sop`` high always starts a new packet. If it arrives before
the current packet is complete, the current packet is truncated. A truncated
burst is dropped. The writes of a truncated configuration packet that were
already received stay in effect. After a complete packet, after a malformed
header, and after any reset that reaches the parser, words are discarded until
the next word with ``smp_sop`` high.

Control registers
-----------------

Registers are written only by configuration packets. A write takes effect for
every burst whose header arrives after the write word. Writes to unlisted
addresses, and data bits above a register's width, are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - reset
     - function
   * - 0
     - CORR_SHIFT
     - 3
     - 4
     - right shift of the correlator sums
   * - 1
     - MS_SCALE
     - 2
     - 2
     - min-sum normalization: 0 for 1, 1 for 7/8, 2 for 3/4, 3 for 1/2
   * - 2
     - CRC_INIT
     - 16
     - 16'hFFFF
     - CRC preset

A burst takes all three settings when its header arrives at the parser, and
carries them through correlation, decoding and the record. A later write never
changes a burst whose header has already arrived, however long that burst waits.

Burst acceptance and drops
--------------------------

The observation memory has four burst slots. A burst header that finds no free
slot drops the whole burst. A burst is also dropped when it is truncated or its
header is malformed. A burst counts as one drop, even when it is dropped at its
header and truncated later. Every drop increments a drop count, which saturates
at 7. When a burst header takes a slot, the count is stored with the burst and
cleared. If that burst is truncated later, the stored count plus one is added
back, saturating at 7. The record of each burst therefore reports the drops
since the previous accepted burst's header.

Modulation
----------

Each symbol carries code bits ``b0 = c[2k]`` and ``b1 = c[2k+1]`` for symbol
k = 0 to 255, and is one of four tones ``a = 2t - 3`` for tone index t = 0 to 3.

.. list-table:: Gray mapping
   :header-rows: 1

   * - t
     - a
     - b0
     - b1
   * - 0
     - -3
     - 0
     - 0
   * - 1
     - -1
     - 0
     - 1
   * - 2
     - +1
     - 1
     - 1
   * - 3
     - +3
     - 1
     - 0

The modulation index is 1/2, so a symbol turns the carrier phase by ``a * pi/2``.
Sample n = 0 to 3 of symbol k is ``A exp(j (theta_k + (pi/2) a_k n / 4))`` with
``theta_{k+1} = theta_k + (pi/2) a_k``. The start phase ``theta_0`` is not known
to the receiver. Block column c of the codeword (bits 16c to 16c+15) falls on
symbols 8c to 8c+7.

Tone correlator
---------------

For tone t and sample n the reference angle is ``m pi / 8`` with ``m = a n``.
The coefficients are ``COS[m] = round(64 cos(m pi/8))`` and
``SIN[m] = round(64 sin(m pi/8))``, which take the values 0, 24, 45, 59 and 64
with their signs. For symbol k with samples ``(I_n, Q_n)``:

.. code-block:: text

   CI_t = sum over n of ( I_n COS[m] + Q_n SIN[m] )
   CQ_t = sum over n of ( Q_n COS[m] - I_n SIN[m] )
   OI_t = clamp(CI_t >>> (6 + CORR_SHIFT), -127, 127)
   OQ_t = clamp(CQ_t >>> (6 + CORR_SHIFT), -127, 127)

``>>>`` is an arithmetic shift (rounding toward minus infinity). The observation
word of symbol k holds ``OI_t`` in bits [16t+7:16t] and ``OQ_t`` in bits
[16t+15:16t+8].

Carrier phase
-------------

The sender aligns frequency and symbol timing but not the carrier phase, and
the trellis only knows phases in steps of 90 degrees. Each burst's phase is
therefore estimated modulo 90 degrees from its own observations, and every
observation is rotated back by that estimate before the trellis uses it. The
fourth power of a tone's correlation removes the data, because every symbol
turns the phase by a multiple of 90 degrees.

The estimate uses, for every symbol k, only the strongest tone, taken from
the correlator sums before their clamp, and normalizes its amplitude, so that
every symbol has a similar weight whatever the burst's level:

.. code-block:: text

   XI_t = CI_t >>> (6 + CORR_SHIFT),   XQ_t = CQ_t >>> (6 + CORR_SHIFT)
   t*   = the t with the largest XI_t^2 + XQ_t^2, the smallest t on a tie
   P    = XI_t*^2 + XQ_t*^2;  the symbol adds nothing when P = 0
   n    = floor(floor(log2 P) / 2) - 5
   YI   = XI_t* >>> n,  YQ = XQ_t* >>> n   (a left shift by -n when n < 0)
   A    = (YI^2 - YQ^2) >>> 6
   B    = (2 YI YQ) >>> 6
   SU   = sum over k of (A^2 - B^2)
   SV   = sum over k of 2 A B
   EU   = SU >>> 8,   EV = SV >>> 8
   q    = the q with the largest EU C4[q] + EV S4[q], candidates taken in the
          order 0, 1, ..., 15, -16, ..., -1 and the first of equal scores kept
   C4[q] = round(1024 cos(q pi/16)),   S4[q] = round(1024 sin(q pi/16))

``|XI|`` and ``|XQ|`` stay within 4,096 at every CORR_SHIFT, ``YI`` and ``YQ``
within 64, ``A`` and ``B`` within 66, and ``SU`` and ``SV`` within 24 bits. A
burst whose sums are all zero gets q = 0. The sums are cleared at sample 0 of
every burst.

The tone and the shift are taken from the power ``P``, not from ``|XI| + |XQ|``
or ``max(|XI|, |XQ|)``. Those measures are larger near 45 degrees for the same
power, so in noise they favour observations near 45 degrees and pull the
estimate there.

The estimate is ``q pi/64``, in steps of 2.8 degrees. The demodulator rotates
each observation of the burst by ``-q pi/64``, in every pass, in a pipeline
stage of its own behind the register that takes the observation memory's read
data:

.. code-block:: text

   c = round(64 cos(q pi/64)),   s = round(64 sin(q pi/64))
   OI'_t = clamp((OI_t c + OQ_t s) >>> 6, -127, 127)
   OQ'_t = clamp((OQ_t c - OI_t s) >>> 6, -127, 127)

For q = 0 the rotation leaves every observation unchanged. The observation
memory holds the words before rotation, and the branch metrics below use
``OI'`` and ``OQ'``.

Demodulator
-----------

The trellis has four phase states ``p`` (phase ``p pi/2``). Tone t leaves state
p for ``succ(p, t) = (p + 2t + 1) mod 4``. Because every tone is odd, states of
even and odd index alternate, and the trellis falls into two halves that never
share a branch.

The branch metric is the real part of the rotated correlation, turned back by
the state's phase (the table uses ``OI`` and ``OQ`` for ``OI'`` and ``OQ'``):

.. list-table::
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
   * - BM(k, p, t)
     - OI_t
     - OQ_t
     - -OI_t
     - -OQ_t

With a priori values ``A0 = La[2k]`` and ``A1 = La[2k+1]``, the branch gain is

.. code-block:: text

   G(k, p, t) = BM(k, p, t) + (b0(t) == 0 ? A0 : 0) + (b1(t) == 0 ? A1 : 0)

and the recursions, with every start and end metric zero, are

.. code-block:: text

   alpha_0(p)   = 0,   alpha_{k+1}(q) = max over succ(p,t) = q of alpha_k(p) + G(k, p, t)
   beta_256(p)  = 0,   beta_k(p)      = max over t of G(k, p, t) + beta_{k+1}(succ(p, t))
   M(k, p, t)   = alpha_k(p) + G(k, p, t) + beta_{k+1}(succ(p, t))
   Lambda(2k)   = max of M over b0(t) = 0  -  max of M over b0(t) = 1
   Lambda(2k+1) = max of M over b1(t) = 0  -  max of M over b1(t) = 1
   L(i)         = clamp(Lambda(i) - La(i), -34, 34)

Each maximum runs over all 16 branches of both halves. The arithmetic is exact.
An implementation keeps 12-bit state metrics modulo 4,096 inside each half,
which is exact because the two states of a half never differ by more than about
450, and tracks the offset between the halves in a wider register that is added
before any comparison across halves. A positive LLR favours bit value 0.

Decoder
-------

The parity-check matrix H is built from a 16 x 32 base matrix of shifts, with
Z = 16. Block row m and block column c of the base matrix stand for rows 16m to
16m + 15 and columns 16c to 16c + 15 of H. A shift s is the 16 x 16 identity
rotated so that check row i of the block row meets variable ``(i + s) mod 16``
of the block column, which sets ``H[16m + i][16c + ((i + s) mod 16)]`` for
i = 0 to 15. Every other block is zero. The information columns 0 to 15 hold
the bits ``u[0]`` to ``u[255]`` and have weight 3. Their shifts are given below,
where a blank is a zero block.

.. table:: Shifts of the information columns

   ====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
    row   0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
   ====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
      0   7                   8                       8
      1               9                   9                  13
      2      12                   8                       0
      3                  11                   2                  13
      4           2                   5                       6
      5                       3                   7                   7
      6              12                  11                       9
      7   3                       0                  15
      8                   7                  12                       5
      9       4                       6                   9
     10   9                   5                   7
     11           0                       9                   9
     12      15                   6                   2
     13               1                      10                  13
     14           2                   8                   9
     15                   8                       5                  14
   ====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The table is printed from the RTL package by ``scripts/base_matrix.py``. The
parity part, columns 16 to 31, is dual-diagonal. Column 16 holds shifts 1, 0
and 1 in rows 0, 7 and 15, and column 16 + j (j = 1 to 15) holds shift 0 in rows
j - 1 and j. The matrix therefore has 81 circulants, rows of weight 5 or 6, and
no cycle of length 4.

Posteriors ``P[i]`` are 8-bit. A layer is one block row m, taken in the order
``LAYER_ORDER`` (0, 2, ..., 14, 1, 3, ..., 15). For lane i = 0 to 15, the
row's block columns in ascending order ``c_0 < ... < c_{w-1}`` give the
variables ``v_k = 16 c_k + ((i + s_k) mod 16)``. The check state of the lane
holds ``min1``, ``min2`` (normalized magnitudes), ``idx`` and the sign bits
``sgn[k]``. For a burst whose check state is empty every old message is zero.
Otherwise

.. code-block:: text

   par      = xor of sgn[0..w-1]
   r_old_k  = (par ^ sgn[k] ? -1 : 1) * (k == idx ? min2 : min1)
   q_k      = P[v_k] - r_old_k
   s_k      = q_k < 0
   idx'     = the smallest k with the smallest |q_k|
   m1       = N(|q_idx'|),   m2 = N(min over k != idx' of |q_k|)
   N(x)     = min(31, F(x)),   F(x) = x, 7x >> 3, 3x >> 2 or x >> 1 for MS_SCALE 0 to 3
   r_new_k  = (xor of s ^ s_k ? -1 : 1) * (k == idx' ? m2 : m1)
   P[v_k]   = q_k + r_new_k

and the state becomes ``(m1, m2, idx', s)``. Because demodulator LLRs are
limited to 34, check messages to 31 and no column has more than three
circulants, every posterior lies within 34 + 3 x 31 = 127 and every ``q_k``
within 96, so the 8-bit words never saturate. The check state of a lane takes
24 bits (6 each for min1 and min2, 3 for idx, 8 for sgn and one unused bit).

Burst processing
----------------

.. code-block:: text

   pass 1:  L1 = demod(obs, La = 0);   P = L1;   check state empty
   chunk 1: 4 iterations
   pass 2:  La = P - L1;   L2 = demod(obs, La);   P = La + L2
   chunk 2: 3 iterations
   pass 3:  La = P - L2;   L3 = demod(obs, La);   P = La + L3
   chunk 3: 3 iterations
   u[i] = (P[i] < 0) for i = 0 to 255

``La`` is the sum of the current check messages of each bit, at most 93 in
magnitude, so it needs no limit. There is no early stop, so every burst takes
the same schedule and its result does not depend on other traffic.

CRC
---

The last 16 information bits are a CRC of the first 240:
polynomial ``x^16 + x^12 + x^5 + 1`` (16'h1021), preset CRC_INIT, no reflection
and no final inversion. Bit ``u[0]`` enters first. For each bit b:
``f = crc[15] ^ b; crc = crc << 1; if f: crc ^= 16'h1021``. The CRC fills
``u[240]`` (crc[15]) to ``u[255]`` (crc[0]). A record's ``crc_ok`` is set
when running the same register over all 256 decoded bits ends at zero.

Output record
-------------

Every accepted burst that is decoded gives one record of 36 bytes, sent in the
order in which the bursts arrived. A record is sent whether or not its CRC
passes.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - bit 7 crc_ok, bits 6:4 drop count, bit 3 state machine error, bit 2 parity_ok, bits 1:0 channel[9:8]
   * - 1
     - channel[7:0]
   * - 2
     - sequence number
   * - 3
     - record number: records written into the output FIFO since the core reset, modulo 256
   * - 4 + j
     - payload byte j = 0 to 31, bit i = u[8j + i]

``parity_ok`` is set when the 512 hard decisions that the decoding ends with,
``x[i] = (P[i] < 0)`` for i = 0 to 511 after chunk 3, satisfy all 256 parity
checks of the code (the syndrome ``H x`` is zero). A posterior of exactly zero
counts as a 0. The flag and ``crc_ok`` are independent. A burst that ends on a
codeword whose CRC fails, because the decoder converged to a wrong codeword or
because the payload was sent with a bad CRC, has ``parity_ok`` set and
``crc_ok`` clear. A burst whose decoding did not converge has ``parity_ok``
clear, while its ``crc_ok`` can still be set when the information bits came
out right and only parity bits are wrong. Release 1.0 sends zero
in bit 2 whatever the decoding gives, and release 1.1 sends ``parity_ok``.

A gap in the record numbers at the port shows records that were lost in an
output-side reset, or cut short after an upset (see below).

Upsets
------

The error bit is set in the first record written into the output FIFO after a
core unit has met an illegal state code, or a count past the last step of a
sequencing counter. That record need not be the one of the burst that the
upset spoiled. An error in the cycle in which byte 0 of a record is written
goes to the next record. Every core state machine that meets an
illegal state code returns to its idle state in the next cycle.

Three counters reach one value past their last step, and only after that
step. A larger value, or that value while the counter still counts, comes only
from an upset. It is reported as an illegal state code, and it ends the
sequence at its next step as the last step does.

.. list-table::
   :header-rows: 1

   * - counter
     - range while counting
     - after an upset past it
   * - framer read index
     - 0 to 96, 97 after the last of the 97 reads
     - A value above 96 is reported while the read request stands. The next
       granted read ends the read as the last read does, and the posterior
       region is released. The record is written from the reads done, and
       payload bytes of the previous record may stand in it.
   * - framer byte index
     - 0 to 35, 36 after byte 35
     - The next byte written ends the record, which leaves the port cut short.
       It counts in the record number, so the next record shows a gap.
   * - decoder iteration count
     - 0 to 3 in chunk 1, 0 to 2 in chunks 2 and 3
     - The chunk ends after layer 15 of the iteration that is running.

An upset spoils at most the burst that the unit holds at the time. Every other
burst gives its record, which differs from the record without the upset only
in the error bit and in the drop count and record number that the rules above
give.

- An upset of the parser truncates the burst being received, which is dropped
  and counted.
- An upset of a scheduler entry loses its burst. No record is written for it,
  and it is not counted as a drop.
- An upset of the demodulator or the decoder ends the pass or chunk that is
  running, and the burst goes on to its record, whose payload and flags may be
  wrong.
- An upset of the framer while it reads loses the record of its burst, or
  writes it from the reads done, with payload and flags that may be wrong. An
  upset while it writes ends the record cut short.

The scheduler keeps the arrival order of the complete observation slots and of
the held posterior regions in two order words, one bit for each pair. An upset
of an order word can leave a cycle among three held items, so that none of
them is the oldest. In the next cycle in which no item of that word is
allocated, the scheduler then sets the word to a total order and reports the error:
slots 0 and 1 come before slots 2 and 3, the pairs (0, 1) and (2, 3) keeping
their order, and regions 0 to 3 come in turn, the pair (0, 1) keeping its
order. One held item is then the oldest, and every burst inside the core gives
its record, though the records of the held bursts may leave in another order.

These rules hold for illegal codes, counts past the last step and order words
with no oldest held item. An upset that leaves a legal state code or a count
inside its range can spoil a record without the error bit or stop the chip
until a core reset. Releases 1.0 to 1.2 end a count only at its last step, so a
count past it runs on until it wraps, and they do not report it. Releases 1.0
to 1.3 do not repair an order word, and an order word with no oldest held item
stops the chip until a core reset.

Upsets in release 2.0
---------------------

Release 2.0 guards the core's control registers, so that no one-bit upset of
one of them stops the chip. Control registers are the state codes, counters,
indexes, pointers, held and valid bits and order words of the units below.
Datapath registers (samples, metrics, LLRs, messages, payload bytes and the CRC
state) and the configuration registers are not control registers. Widths are
the sum over the copies of a register.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
   * - sample FIFO (8 x 21)
     - write and read pointers (binary and Gray), the two synchronizer stages of
       each Gray pointer, ``full``, ``empty``
     - 34
   * - parser
     - ``state``, ``burst_open``, ``burst_slot``, ``sample_count``,
       ``words_left``, ``drop_count``, ``stored_drops``, ``sample_valid``,
       ``sample_first``
     - 31
   * - correlator and phase estimate
     - ``burst_open``, ``sample_count``, the valid bits, slot and symbol tags of
       the correlation pipeline, ``last_pending``, ``estimate_pending``,
       ``obs_done``, ``obs_done_slot``, the valid bits, first and last marks and
       slot tags of the phase pipeline, ``collecting``, ``collect_slot``,
       ``sums_final``, ``search_active``, ``search_index``, ``search_slot``,
       the table, multiply and metric indexes, ``phase_valid``, ``phase_slot``
     - 186
   * - scheduler
     - two entries (``entry_state``, ``entry_slot``, ``entry_region``), four
       ``slot_state`` and four ``region_state`` codes, ``slot_order``,
       ``region_order``, ``receive_slot``, ``framer_running``, the start pulses
       and their fields, ``frame_region``
     - 68
   * - demodulator
     - ``state``, ``symbol``, ``fresh``, ``first_pass``, ``slot``, ``buffer``,
       ``demod_done``, the valid bits and tags of its nine stages, the column
       counters ``fill_job``, ``write_job`` and ``complete_job``, the posterior
       request, its region and column, the observation store's two entries
     - 155
   * - decoder
     - ``state``, ``iterations``, ``iteration``, ``first_chunk``, ``region``,
       ``position``, ``remaining``, the layer and column tags, ``pending``,
       ``entry_ready``, ``entry_position``, the write-back registers
       (``write_full``, ``write_held_column``, ``prep_*``), ``outstanding``,
       the valid bits and tags of the read pipeline, the check-state write,
       ``decode_done``, the post arbiter's read banks
     - 208
   * - framer
     - ``state``, ``frame_post_request``, ``frame_post_region``, ``column``,
       ``read_index``, ``byte_index``, ``frame_release``, ``frame_done``,
       ``column_last``, the read valid bits and tags, ``record_number``,
       ``error_sticky``
     - 57
   * - output FIFO (16 x 9)
     - write and read pointers (binary and Gray), the two synchronizer stages of
       each Gray pointer, ``full``, ``empty``
     - 42

The rule for an upset of one of these registers:

1. The chip goes on. Every burst whose header arrives after the upset gives its
   record, and so does every burst inside the core at the upset but those in
   point 2. Each such record equals the record without the upset but for the
   error bit, the drop count and the record number.
2. An upset may spoil only the bursts that the register's unit holds at the
   time: the burst being received (parser, correlator and sample FIFO), the
   burst of the pass or chunk that is running (demodulator and decoder), the
   bursts of the scheduler's entries, slots or regions that the register
   describes, and the record being read or written (framer and output FIFO). A
   spoiled burst is lost, or gives a record that is cut short or carries a
   wrong payload and flags. An upset of the parser while it receives a
   configuration packet truncates the packet, whose remaining writes are lost
   as for any truncated configuration packet, so later bursts take the
   registers as they stood. An upset of the framer while it is idle can send
   the start of a record, which the next record cuts short and the receiver
   discards (section Output port).
3. The error bit is set in the first record written into the output FIFO after
   the upset is detected, and in no other record. Every upset of a register
   with a parity bit or a check below is detected within the bound of the
   table that follows. An upset of a pipeline tag (a valid bit, tag or mark that
   moves with a sample, symbol or column through a unit's stages) is detected
   only when it stops the unit, and can otherwise spoil the burst of point 2
   without the error bit.
4. An upset of ``record_number`` or of a drop count is detected, and the count
   goes on from the upset value, so the record numbers show a gap.
5. An upset of an order word that leaves a total order changes the order in
   which the held bursts' records leave, and is not reported. One that leaves
   no oldest held item is repaired as in section Upsets.

Detection and the wait bounds:

.. list-table::
   :header-rows: 1

   * - guard
     - sees
     - bound (core cycles)
     - longest legal wait and its derivation
   * - parity of each group of state codes, counters, indexes and held bits
     - any one-bit upset of the group
     - 2
     - none; the parity bit is loaded with the parity of the group's next value
   * - consistency checks in the scheduler and the framer
     - a unit marked busy by the scheduler that is idle, a region held for the
       framer that the framer does not read, a free slot or region that a unit
       uses, the framer reading with no request and no release
     - 2
     - none; each condition never holds in operation
   * - demodulator pass time-out
     - a pass that does not end
     - 1,024
     - 530: 524 or 525 cycles a pass with every request granted at once (the
       demodulator goes first at the posterior ports), 2 cycles of buffered
       observation words and the start and done registers
   * - decoder chunk time-out
     - a chunk that does not end
     - 2,048
     - about 700: 4 x 81 reads a chunk, plus one cycle for each of the at most
       284 accesses of a demodulator pass that takes the bank a read waits for,
       plus 4 x 20 cycles of layer drain and the column 16 hazard at each
       iteration boundary
   * - framer read time-out
     - a read that does not end
     - 2,048
     - about 1,500: 97 reads at the lowest priority, each waiting at most for the
       decoder's traffic in its bank during two chunks
   * - end-of-burst time-out of a slot
     - a slot left filling after the parser has stopped receiving into it
     - 129 to 192
     - about 51: 3 pipeline stages, 4 tone steps, 5 phase stages and the 32-step
       search after the last sample of the burst
   * - FIFO pointer parity
     - any one-bit upset of a binary or Gray pointer
     - 1 cycle of the pointer's clock, and the error reaches the core within 4
       cycles of the slowest clock
     - none

While ``out_ready`` is held low (or the output side is in reset) the framer
waits in its write state with the output FIFO full, regions wait finished and
complete slots wait for a region. None of these waits has a bound, and none of
them is timed: the framer writes a byte in every cycle in which the FIFO has
room, so its write state ends 36 bytes after the port takes them again, and the
time-outs above count only states that the port does not hold. The parser's
wait for the next word of a packet has no legal bound either, so the parser has
no time-out.

When a guard fires, the unit returns to its idle state as after an illegal
state code and gives up what it holds: the scheduler frees the unit's entry,
slot or region, the framer releases its region and ends its record, and a
FIFO reloads the upset pointer from its other copy. A slot or region whose
parity fails is rebuilt from the unit that uses it (filling while the parser
receives into it or the correlator still has to complete it, started while an
entry holds it, in flight while an entry holds the region, framing while the
framer reads it, and free otherwise). A parity failure of ``record_number``,
``error_sticky`` or a drop count only reports the error.

An upset of a FIFO's synchronizer stage, or of its ``full`` or ``empty`` flag,
is masked and not reported: each side uses the older of its last two
synchronized pointers, and each flag is kept in two copies, either of which
stops a read or a write. The word then moves one cycle later.

Release 2.0 does not guard the reset synchronizers, whose upset is a reset of
one domain as in section Resets, the sample capture registers and the
serializer in the port clocks, whose upset can cut one sample packet or one
record on the port, and the shift phase counter of test mode.

Output port
-----------

A byte moves on a rising edge of ``clk_out`` at which ``out_valid`` and
``out_ready`` are both high. ``out_sop`` is high with byte 0 of a record.
Once ``out_valid`` is high it stays high, with the same byte, until the byte
moves, except when the output side is reset. The bytes of a record follow each
other in order, but ``out_valid`` may drop between them.

Resets
------

Each reset pin is active low, asserted asynchronously and released inside the
chip through a synchronizer of each clock it clears. A sample or output reset
reaches the core side of its FIFO through a two-stage synchronizer in
``clk_core`` instead, so that side is cleared and released at ``clk_core``
edges and holds its flags idle meanwhile. The parser and the framer then see the
FIFO change only at their own clock edges. A reset must be held low for at least
four periods of the slowest clock that it clears.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - rst_smp_n
     - sample capture and the sample FIFO, whose core side in ``clk_core``
     - 40 ns, and four ``clk_core`` periods if that is longer
   * - rst_core_n
     - every core unit, both FIFOs and the serializer
     - 80 ns
   * - rst_out_n
     - the output FIFO, whose core side in ``clk_core``, and the serializer
     - 80 ns, and four ``clk_core`` periods if that is longer

Releases 1.0 to 1.4 clear the core side of a port FIFO at the pad edge, with no
synchronizer (Chip integration, section Resets).

A reset of the sample domain alone empties the sample FIFO. The packet in
progress is truncated, so a burst in progress is dropped and counted, and the
parser discards words until the next header. Bursts already accepted are
decoded and sent as usual.

A reset of the output domain alone empties the output FIFO and ends the record
being sent. ``out_valid`` is low while the output side is in reset, and
``out_ready`` is ignored. The framer stalls as it does under ``out_ready`` low.
After the release the serializer discards bytes until the start of a record,
so the port sends only whole records, and the record numbers show a gap for
every record that was lost.

A reset of the core clears every unit and both FIFOs, so every burst inside the
chip is lost without a record. Registers return to their reset values, and the
drop count and the record number restart at zero.

A sample word is taken when it is sampled at the fourth rising edge of
``clk_smp`` after ``rst_smp_n`` and ``rst_core_n`` are both high, or later.
Words sampled at the first three edges may be lost. A record that stops before
its 36th byte, because ``out_sop`` starts the next record or the output side is
reset, is incomplete and is discarded by the receiver.

In test mode the reset pins reach the flip-flops directly, without
synchronizers.

Size and lane count
-------------------

The decoder has ``LANES`` = 16 lanes, one full circulant of Z = 16 a cycle.
The first synthesis of the complete RTL (run ``r01-first-synthesis``) counted
48,423 cells, pads and the 14 macros included, of which the decoder takes
26,349 and the demodulator 12,095. The decoder's 16 lanes alone are about
18,500 cells (227 flip-flops a lane, most of them the ``q`` values of two
layers). An 8-lane decoder would come to about 37,000 cells for the chip,
nearer the planned 32,000, but it would need about 2,000 cycles a burst
against the 1,600 that the throughput limit allows, and its narrower
posterior and check-state words would take 9 memory macros instead of 14.
``LANES`` therefore stays at 16, and the planned size is corrected to about
48,000 cells at synthesis. The carrier phase estimate and rotation added about
9,000 cells to that figure (57,403 cells in run ``r06-third-full-signoff``).

Error rate
----------

The reference model decodes noisy bursts at 200 bursts a point (amplitude 160,
registers at their reset values), with ``python3 model/ber.py --bursts 200
--ebn0 2 2.5 3 3.5 4 5 6 7 7.5 8 9 --phases 0 22.5 45 --processes 4``.
No burst failed from 5 dB up.

.. list-table:: Failed bursts of 200
   :header-rows: 1

   * - Eb/N0 (dB)
     - 2.0
     - 2.5
     - 3.0
     - 3.5
     - 4.0
     - 5.0
   * - start phase 0 degrees
     - 176
     - 107
     - 47
     - 8
     - 0
     - 0
   * - 22.5 degrees
     - 167
     - 109
     - 36
     - 6
     - 2
     - 0
   * - 45 degrees
     - 172
     - 100
     - 31
     - 5
     - 1
     - 0

The carrier phase estimate costs about 0.2 dB against a receiver that knows
the phase. Reference model, section Error rates, gives the bit error rates of
the same run.

RTL freeze
----------

The RTL is frozen at commit ddb19b6. A later change needs a reason from a
report, a review or a failing test.
