Interface
=========

TOFINO-CPD has three clock domains that meet the board: the sample port,
clocked by the forwarded ``clk_smp``, the output port, clocked by ``clk_out``
from the board, and the core, clocked by ``clk_core`` from its own pad. The
three clocks are unrelated. The packet, register, record and reset rules that
the ports follow are those of the specification (sections Sample port and
packets, Control registers, Burst acceptance and drops, Output record, Output
port and Resets). This document gives the pins, their timing, and the outcome
wherever two requests can meet on one register, slot or port.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 117.5 MHz in operation, 50 MHz in both test modes
   * - ``clk_smp``
     - in
     - 
     - sample clock forwarded with the samples, 100 MHz
   * - ``clk_out``
     - in
     - 
     - output clock from the board, 50 MHz
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_out_n``
     - in
     - asynchronous
     - resets, active low
   * - ``smp_i[9:0]``, ``smp_q[9:0]``
     - in
     - clk_smp
     - sample or packet word, two's complement
   * - ``smp_valid``
     - in
     - clk_smp
     - a word is present
   * - ``smp_sop``
     - in
     - clk_smp
     - the word is a packet header
   * - ``out_data[7:0]``
     - out
     - clk_out
     - record byte
   * - ``out_valid``
     - out
     - clk_out
     - a byte is offered
   * - ``out_sop``
     - out
     - clk_out
     - the byte is byte 0 of a record
   * - ``out_ready``
     - in
     - clk_out
     - the board takes the byte
   * - ``test_mode``
     - in
     - static
     - low in operation; high for scan shift and capture
   * - ``scan_en``
     - in
     - clk_core
     - shift when high (test mode only)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk_core
     - scan chain ends

Port timing
-----------

Budgets are given at the chip's pins, against the clock at its own pin.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - budget
   * - sample port inputs
     - rising ``clk_smp``
     - change between 1.0 ns and 4.5 ns after an edge and are taken at the next edge
   * - ``out_data``, ``out_valid``, ``out_sop``
     - rising ``clk_out``
     - valid 12 ns after the edge (8 ns output delay), into 10 pF
   * - ``out_ready``
     - rising ``clk_out``
     - input delay 9 ns maximum, 2 ns minimum
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - rising ``clk_core`` at 50 MHz
     - 8 ns input and output delay

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration write to a register that a waiting or running burst uses
     - the burst keeps the value in force when its header arrived; the write
       applies to later headers only
   * - two writes to one register in one packet or in successive packets
     - applied in arrival order, the last one stays
   * - a header while the previous packet is incomplete
     - the previous packet is truncated; a burst is dropped and counted, a
       configuration packet keeps the writes already received; the new header
       starts a packet
   * - a burst header when all four observation slots are in use
     - the burst is dropped whole and counted in the next record's drop count
   * - more than seven drops between two accepted bursts
     - the drop count stays at 7
   * - ``smp_valid`` low between words of a packet
     - allowed for any number of cycles; the packet continues
   * - ``out_ready`` held low
     - records wait in the output FIFO and the core; when the posterior regions
       are all waiting, new bursts stay in the observation slots, and when
       those are full, new bursts are dropped at the input; no accepted burst
       is lost inside
   * - ``out_ready`` high while ``out_valid`` is low, or during an output reset
     - no byte moves
   * - an output reset during a record
     - the record is cut at the port and must be discarded by the receiver;
       later records arrive whole; the record numbers skip the records lost
   * - a core reset during traffic
     - every burst inside is lost without a record; the output port ends the
       record it was sending and then sends nothing until a new burst is
       decoded; record numbers restart at 0
   * - a sample reset during a burst
     - that burst is dropped and counted; bursts already accepted are decoded
       and sent
   * - resets released in any order
     - the order is free; each domain resumes when its own reset and the resets
       that clear its FIFOs are released
   * - two records finished in the same period
     - records leave in burst arrival order
   * - a burst whose carrier phase is not a multiple of 90 degrees
     - the chip estimates the phase of each burst and rotates its
       observations back; the phase must stay constant over the burst

Throughput
----------

The chip sustains one burst every 1,600 core cycles (13.6 us) on average.
Bursts may arrive faster for a while, at up to the port's 100 Msample/s; the
four observation slots absorb a run of up to four bursts above the average
rate.
