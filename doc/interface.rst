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
     - core clock, in operation 117.5 MHz at most and at least 4% faster than the
       rate of sample words (section Throughput), 50 MHz in both test modes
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
     - The burst is dropped whole and counted in the drop count of the record of
       the next accepted burst.
   * - more than seven drops between two accepted bursts
     - The drop count stays at 7.
   * - ``smp_valid`` low between words of a packet
     - This is allowed for any number of cycles, and the packet continues.
   * - ``out_ready`` held low
     - Records wait in the output FIFO and the core. When the posterior
       regions are all waiting, new bursts stay in the observation slots, and
       when those are full, new bursts are dropped at the input. No accepted
       burst is lost inside. The chip then holds nine accepted bursts: the one
       whose record the framer writes, four in the posterior regions and four in
       the observation slots. The output FIFO can also still hold the end of the
       record before, when ``out_ready`` went low during it.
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

The sample port has no flow control, so ``clk_core`` must be at least 4% faster
than the rate of sample words (104 MHz for a word on every edge of a 100 MHz
``clk_smp``), and a slower core needs idle cycles between the words. The figure
follows from the 8 places of the sample FIFO. The parser pops a word by the
fourth core edge after the ``clk_smp`` edge that writes it (two synchronizer
stages, the empty flag and the pop), and the write side can use the place again
three ``clk_smp`` edges after the one that takes the pop (the second stage, the
full flag and the write). At the word rate 7 places are therefore in flight, and
a core at or below that rate builds a backlog over the 1,025 words of a burst.
The eighth place takes a backlog of one word, which the parser builds when a
header that cuts a packet short stays in the FIFO for one more cycle. This is
the only cycle in which the parser does not pop a valid word. The place covers
it if five core cycles and the two crossings fit in five ``clk_smp`` cycles.
Each crossing takes the clock-to-output time of a pointer flop and the setup
time of the first stage, about 0.75 ns at the slow corner, so the five core
cycles must be 1.5 ns shorter than 50 ns, which needs 3.1%. The 4% leaves room
for the wires between the domains. A word that meets a full FIFO is lost, and
with it its packet.
