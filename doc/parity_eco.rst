Parity flag ECO
===============

Release 1.1 sets bit 2 of record byte 0, ``parity_ok``, when the 512 hard
decisions that the burst's decoding ends with satisfy all 256 parity checks of
the code. Release 1.0 sends zero in that bit. The change is made as a
functional ECO on the routed database of release 1.0: the RTL of release 1.0
stays as it is, the RTL, model and testbench changes stand in ``eco/`` as the
patch ``parity``, and the layout change is a script on the release 1.0
database.

Syndrome reads
--------------

The framer forms the syndrome itself, from the posterior region that it
already reads. After the 16 information columns it reads the region once more,
one read for each of the 81 non-zero blocks of the base matrix, row 0 to row 15
and, within a row, in ascending block column. The region is released when the
last of these reads is granted, so the framer holds a region for 97 reads
instead of 16.

Each returned read gives the 16 hard decisions ``b[j]`` of block column ``c``
(the sign bits of its posteriors). For the block of row ``r`` with shift ``s``
the framer rotates them to ``t[k] = b[(k + s) mod 16]``, which lines bit ``k``
up with check ``16r + k``, and adds ``t`` into a 16-bit check sum by XOR. At the
row's last block the framer sets a sticky ``parity_fail`` if the check sum with
that block's ``t`` is not zero, and clears the check sum. ``parity_fail`` is
cleared when the framer takes a burst, together with the check sum, the table
counter and the read pipeline, so that nothing left by a reset or a scan load
reaches the next record. Byte 0 is written only after the result of row 15,
the last read's, is in ``parity_fail``, with bit 2 = ``!parity_fail``.

The framer walks one table of 97 reads, the 16 information columns and then
the 81 blocks (column, shift, last block of its row), built from the base
matrix by a constant function and indexed by a 7-bit count of granted reads.
The column of the next request is taken from the table into the column
register when a read is granted, so the posterior macros' address and bank
select still come from flip-flops. The shift and row end of each read are
taken from the table at its grant and travel with it through the two-stage
read pipeline, so that the rotation and the row check start from flip-flops.
Block columns 16 to 31 make the top bit of the framer's column live for the
first time, so the address multiplexers of the posterior macros in the arbiter
change in the netlist too, although their RTL does not.

Bank sharing
------------

The syndrome reads use the framer's existing port on the posterior arbiter
and its lowest priority. A read is granted only in a cycle in which the
demodulator and the decoder leave the bank of its column free, one read a
cycle. A column of a region that the framer reads is in no other unit's use,
since the region is finished when the framer takes it and free only when it
releases it. The arbiter, the decoder and the demodulator are unchanged.

Throughput
----------

The demodulator runs one pass at a time, and its three passes take 524, 525
and 525 cycles with every request granted, so no burst rate above one in 1,574
cycles can be sustained, 26 cycles inside the specification's 1,600. The 1,540
cycles that the workload run measured on release 1.0 (run
r06-third-full-signoff) are an average over a run that the observation slots
partly absorb, not a sustained rate. The ECO adds no cycle to the demodulator
or the decoder.

The framer's extra 81 reads use bank cycles that the demodulator and the
decoder leave free. In 1,574 cycles the two banks offer 3,148 accesses, of
which the demodulator takes about 284 and the decoder about 1,620, which
leaves about 1,244 for the framer's 97. A record then takes the framer about
162 core cycles instead of about 81, against the 85 core cycles that its 36
bytes take at the port. Four posterior regions serve at most two bursts in
flight and one in the framer, so a new burst waits for a region only when the
port is held back, as in release 1.0. The workload run measures the rate on
the patched RTL.

Resets
------

A core reset during the syndrome reads clears the framer with every other
unit, so the burst is lost without a record, as in release 1.0. An output
reset during the syndrome reads does not touch the framer, which is in the
core domain. The record's bytes stall while the output FIFO is held in reset
and leave after the release, starting with byte 0, so the record arrives
whole with its flag.

Scan and layout
---------------

The new registers (the 7-bit read count, the top bit of the column, the shift
and row end in two pipeline stages, a valid bit for syndrome data, the 16-bit
check sum and ``parity_fail``, 36 flops)
belong to the framer, whose clock is stagger group 0. Group 0's two chains are the shortest
of the eight in the release 1.0 layout (1,066 flops each, the others 1,077 to
1,101), so each can take up to 64 more flops and stay within 5% of the
others.

The layout change starts from the routed database of release 1.0. Only the
cells whose function changes are replaced: the fan-in of each register,
macro pin or port whose next value differs in the synthesis of the patched RTL
is rebuilt from that synthesis, down to nets that already carry the same
function in the release database, and cells left without loads are removed.
New flops take their scan twins, join chains 0 and 1 and hang on existing
leaves of group 0's clock tree. Setup and hold are repaired on extracted
wires, and only the changed nets are routed again, with those release nets
that the router must move to reach them.
