Chip integration
================

TOFINO-CPD is delivered as a complete die with its pad ring, seal ring and
bond pads. It has three clock inputs from the board, three asynchronous resets,
a sample port from the channelizer FPGA, a byte output port to the board and a
scan test port. The pins and their timing are in the Interface document,
the pad order in Physical design, section Pads, and the test protocol in the
Test document.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - voltage
     - serves
   * - VDD, VSS
     - six each: two on the north and south sides, one on the east and west
     - 1.2 V, timed from 1.08 V to 1.32 V
     - core, SRAMs and the core side of the pads
   * - IOVDD, IOVSS
     - five each: one pair on the north, south and west sides, two on the east
     - 3.3 V, timed from 3.0 V to 3.6 V
     - pad drivers and receivers

The chip is timed at corners from -40 C and 1.32 V to 125 C and 1.08 V.
Inputs use the kit's ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
The constraints assume a 1 ns transition at each input pin and a 10 pF load on
each output pin. The die's limit for the
static drop of the core supply is 1.6% at each workload's own power, measured
from the pads (Physical design, section IR drop). The drop in the package and
the board adds to it and is not part of that budget.

Any change to the pad ring must keep the kit's rules on neighbouring supply
pads (Physical design, section Pads).

The keep-out at the south-west corner of the core is left for the process
monitor and its clamps. It is a square of one fifth of the core side, rounded up
to whole rows (362.9 um for the planned core, and the floorplan log gives the
final size), with no cell
and no wire on Metal1 to Metal5. The TopMetal1 and TopMetal2 supply straps
cross it, and only supply pads face it from the west and south.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - notes
   * - ``clk_core``
     - board, north pad
     - 117.5 MHz at most in operation, 50 MHz in test
     - throughput scales with it (one burst every 1,600 cycles)
   * - ``clk_smp``
     - channelizer FPGA, forwarded with the samples
     - 100 MHz
     - samples change 1.0 to 4.5 ns after each rising edge at the pins
   * - ``clk_out``
     - board
     - 50 MHz
     - outputs valid 12 ns after each rising edge, ``out_ready`` 2 to 9 ns

The three clocks need no phase or frequency relation to each other. The
constraints define each with a 50% duty cycle and a setup uncertainty of
0.25 ns, which must cover the jitter of the board's clocks. In test mode
``clk_smp`` and ``clk_out`` are not used, and the tester drives ``clk_core``.

Resets
------

Each reset pin is active low, asserted asynchronously and released through a
synchronizer in each clock that it clears. The clocks must run while a reset
is held, because the minimum lengths count periods of the slowest clock
cleared (Specification, section Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_smp_n``
     - sample capture and the sample FIFO
     - 40 ns
   * - ``rst_core_n``
     - every core unit, both FIFOs and the serializer
     - 80 ns
   * - ``rst_out_n``
     - the output FIFO and the serializer
     - 80 ns

At power-up all three resets are held low with the clocks running for at least
80 ns, and may then be released in any order. The control registers start at
their reset values, so no configuration packet is needed before the first
burst. The chip takes a sample word from the fourth rising edge of ``clk_smp``
after ``rst_smp_n`` and ``rst_core_n`` are both high, so the sender must not
start a packet earlier. A reset of one domain alone during traffic loses only
what the Specification, section Resets, states for it, and the record numbers
show the records lost at the output.

Sender and receiver
-------------------

The sender (the channelizer FPGA) must deliver frequency-corrected,
symbol-aligned bursts of 1,024 samples in the packet format of the
Specification, section Sample port and packets, at an average of one burst per
1,600 ``clk_core`` cycles (13.6 us at 117.5 MHz). Up to four bursts above that
rate are absorbed, and a burst that finds no free slot is dropped and counted
(Interface, section Throughput).

The chip estimates each burst's carrier phase modulo 90 degrees and rotates
the observations back (Specification, section Carrier phase). The phase must
stay constant over a burst.

The receiver must discard a record that ends before its 36th byte, and may use
the record numbers to count records lost in an output reset (Specification,
section Output record).

In operation ``test_mode`` and ``scan_en`` must be held low. ``scan_in[7:0]``
may be tied to either level. ``scan_out[7:0]`` follow the last flop of each
chain and toggle in operation, and may be left open.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/tofino/handoff/``. Every file is rebuilt from the committed sources.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS with seal ring and fill
     - ``tofino.gds`` (a copy of ``build/tofino/6_final.gds``)
   * - LEF abstract of the chip
     - ``tofino.lef``
   * - final netlist, without and with supply pins
     - ``tofino.v``, ``tofino_pg.v``
   * - Liberty and SPEF by corner
     - ``tofino_slow_1p08V_125C.lib`` and ``.spef``, likewise for
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - SDC by mode, with the shared files written in
     - ``tofino_func.sdc``, ``tofino_shift.sdc``, ``tofino_capture.sdc``
   * - pin list
     - ``tofino_pins.csv`` (pad, cell, side, slot, centre, signal, direction)
   * - scan chain description
     - ``tofino.chains.json`` (each chain's ports, group, length and flops
       in shift order)

The timing views cover the functional mode. The slow and fast SPEF scale the
kit's single extraction model by 1.12 and 0.88 in capacitance, as the
sign-off does.

Status
------

The sizes, power and IR figures in these documents are derived or estimated
from the plan and marked as such. Measured figures come from the runs listed
in ``runs/``. The README gives the sign-off status of the chip, and
``signoff/pending`` lists each limit that is not met yet with its figure.
