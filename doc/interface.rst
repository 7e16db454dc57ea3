Interface
=========

TOFINO-CPD has three clock domains that meet the board: the sample port,
clocked by the forwarded ``clk_smp``, the output port, clocked by ``clk_out``
from the board, and the core, clocked by ``clk_core`` from its own pad. The
three clocks are unrelated. The packet, register, record and reset rules that
the ports follow are those of the specification (sections Sample port and
packets, Control registers, Burst acceptance and drops, Output record, Output
port and Resets).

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
     - low in operation, high for scan shift and capture
   * - ``scan_en``
     - in
     - clk_core
     - shift when high (test mode only)
   * - ``scan_in[7:0]``
     - in
     - clk_core
     - scan chain inputs (test mode only)
   * - ``scan_out[7:0]``
     - out
     - clk_core
     - scan chain outputs, held low while ``test_mode`` is low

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
   * - every pin but the clocks, in shift and capture
     - rising ``clk_core`` at 50 MHz
     - 0 to 8 ns input and output delay

In operation the scan inputs are ignored, and the functional constraints give
``scan_out`` no budget, because its gate holds it low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration write to a register that a waiting or running burst uses
     - The burst keeps the value in force when its header arrived. The write
       applies to later headers only.
   * - two writes to one register in one packet or in successive packets
     - They are applied in arrival order, and the last one stays.
   * - a header while the previous packet is incomplete
     - The previous packet is truncated. A burst is dropped and counted, and
       a configuration packet keeps the writes already received. The new
       header starts a packet.
   * - a burst header when all four observation slots are in use
     - The burst is dropped whole and counted in the next record's drop count.
   * - more than seven drops between two accepted bursts
     - The drop count stays at 7.
   * - ``smp_valid`` low between words of a packet
     - This is allowed for any number of cycles, and the packet continues.
   * - ``out_ready`` held low
     - Records wait in the output FIFO and the core. When the posterior
       regions are all waiting, new bursts stay in the observation slots, and
       when those are full, new bursts are dropped at the input. No accepted
       burst is lost inside.
   * - ``out_ready`` high while ``out_valid`` is low, or during an output reset
     - No byte moves.
   * - an output reset during a record
     - The record is cut at the port and must be discarded by the receiver.
       Later records arrive whole, and the record numbers skip the records
       lost.
   * - a core reset during traffic
     - Every burst inside is lost without a record. The record on the port is
       cut and must be discarded, and the port sends nothing more until a new
       burst is decoded. Record numbers restart at 0.
   * - a core reset while the framer reads a region for the parity flag
     - The burst is lost without a record, like every burst inside, and the
       record numbers restart at 0.
   * - an output reset while the framer reads a region for the parity flag
     - The framer is not reset. The record waits while the output FIFO is held
       in reset and leaves whole after the release, with its flag.
   * - a sample reset during a burst
     - That burst is dropped and counted. Bursts already accepted are decoded
       and sent.
   * - resets released in any order
     - Each domain resumes when its own reset and the resets that clear its
       FIFOs are released.
   * - two records finished in the same period
     - Records leave in burst arrival order.
   * - a burst whose carrier phase is not a multiple of 90 degrees
     - The chip estimates the phase of each burst and rotates its
       observations back. The phase must stay constant over the burst.

Throughput
----------

The chip sustains one burst every 1,600 core cycles (13.6 us) on average.
Bursts may arrive faster for a while, at up to the port's 100 Msample/s, and
the four observation slots absorb a run of up to four bursts above the average
rate. The demodulator's three passes take 1,574 cycles a burst with every
request granted, which bounds the sustained rate. The testbench's workload
run, a mean over the records of a run of 12 bursts, measured 1,540 cycles a
burst in run r06-third-full-signoff and 1,538 on release 1.1 (run r12).
