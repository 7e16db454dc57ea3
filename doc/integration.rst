Chip integration
================

TOFINO-CPD is delivered as a complete die of 2,800 um square with its pad
ring, seal ring and bond pads. It has three clock inputs from the board, three
asynchronous resets, a sample port from the channelizer FPGA, a byte output
port to the board and a scan test port. The pin functions are those of the
Interface document, section Pins, and the pad order is derived in Physical
design, section Pads. The views handed off are those of release 1.4, the
layout of run r26, which reconnects 21 more spare cells in the metal layers of
release 1.3 (run r23), itself a reconnection of 22 spare cells of release 1.2
(run r19). Release 1.2 added the spares to release 1.1 (run r15), and
no release changes a pad, port, supply, constraint or clock root of release
1.0. Figures in this document come from run r09, the fourth
whole sign-off run of release 1.0, on the layout of commit 9cdb3d2, unless a
row or paragraph names another source. Run r16, the sign-off of release 1.1,
gave the same worst hold slack, a worst setup slack of +0.129 ns against
+0.229 ns, on a path from the decoder's schedule that ends in the ECO's address logic, and a drop of 0.471% against
0.469%. Its port figures were not compared one by one with those of run r09.
Run r19, the sign-off of release 1.2, gave the slacks, skew, power and drop of
run r16, and its hand-off read-back passed 21 of 21 items (run r21 again). Run
r23, the sign-off of release 1.3, gave a worst setup slack of +0.067 ns, on
the same path as run r16, the same hold slack, skew, power and drop, and its
hand-off read-back passed 21 of 21 items. Run r26, the sign-off of release
1.4, gave +0.066 ns on the same path, the same hold slack, power and drop, a
skew of 0.417 ns, and its hand-off read-back passed 21 of 21 items.

Releases 1.3 and 1.4 change what a record carries only after an upset of the
core (Specification, section Upsets). A record whose byte index is upset is
cut short and counts in the record numbers, so the receiver sees a gap after
it, and the first record written after an upset carries the error bit. After
an upset of an order word of the scheduler, the records of the bursts held in
the core at the time may leave in another order than their bursts arrived.

Pads
----

Inputs use the kit's ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
Every pad sits on the same ring and takes all four supplies: its driver or
receiver runs from IOVDD and IOVSS, and its core side from VDD and VSS. A bond
pad of 70 um square lies outside each pad, 125 um from the pad's centre
towards the die edge.

The constraints assume a 1 ns transition at each input pin and a 10 pF load on
each output pin. The load includes the bond pad, the package and the board,
which together must stay within it, because every output figure below is taken
at it.

At the slow corner an output pad drives that load with a 2.81 ns edge in run
r09. The pad pins that face the board are held to the pad's own delay tables,
which reach 15 pF, instead of the 1 ns transition limit of the constraints.
The sign-off cannot exempt the bond pad pin on the same node in this way, so
it reports the bond pad pins of the 18 outputs at 2.81 ns against 1 ns. This
is the only open item of run r09, and it is a fault of the sign-off tool, not
of the chip.

The table below is generated from the final layout and lists every pad with
its slot, centre, signal and domain. Slots are 80 um wide and are counted from
the west end of the north and south rows and from the south end of the east
and west rows.

.. include:: pins.rst

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - pads by side
     - voltage
     - serves
   * - VDD, VSS
     - six each: north 2, south 2, east 1, west 1
     - 1.2 V, timed from 1.08 V to 1.32 V
     - core, SRAMs and the core side of the pads
   * - IOVDD, IOVSS
     - five each: north 1, south 1, west 1, east 2
     - 3.3 V, timed from 3.0 V to 3.6 V
     - pad drivers and receivers

The chip is timed at corners from -40 C and 1.32 V to 125 C and 1.08 V. The
die's limit for the static drop of the core supply is 1.6% at each workload's
own power, measured from the pads (Physical design, section IR drop). Run r09
gives 0.47% (5.63 mV) on VDD at 81.4 mW for the sustained workload. The shift
workload gives 0.077% (0.92 mV) at 15.3 mW in its power and IR run on the
r09 layout. The drop in the package and the board adds to it and is not part
of that budget.

Any change to the pad ring must keep the kit's rules on neighbouring supply
pads (Physical design, section Pads).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source and pad
     - frequency
     - notes
   * - ``clk_core``
     - board, north slot 13
     - 117.5 MHz at most in operation, 50 MHz in test
     - throughput scales with it (one burst every 1,600 cycles). In operation
       it must be at least 4% faster than the rate of sample words (104 MHz for
       a word on every edge of a 100 MHz ``clk_smp``), and a slower core needs
       idle cycles between the words (Interface, section Throughput).
   * - ``clk_smp``
     - channelizer FPGA, forwarded with the samples, west slot 18
     - 100 MHz
     - only in operation
   * - ``clk_out``
     - board, east slot 17
     - 50 MHz
     - only in operation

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
     - 40 ns, and four ``clk_core`` periods if that is longer
   * - ``rst_core_n``
     - every core unit, both FIFOs and the serializer
     - 80 ns
   * - ``rst_out_n``
     - the output FIFO and the serializer
     - 80 ns, and four ``clk_core`` periods if that is longer

At power-up all three resets are held low with the clocks running for at least
80 ns, and may then be released in any order. The control registers start at
their reset values, so no configuration packet is needed before the first
burst. In releases 1.0 to 1.4 a sample or output reset asserted during traffic
can, at a pad edge close to a ``clk_core`` edge, leave a register, a slot or the
record number wrong until a core reset, because it clears the core side of its
port FIFO in the middle of a core cycle. Release 2.0 clears that side through a
synchronizer at ``clk_core`` edges, so ``clk_core`` must run during a sample or
output reset too. In release 2.0 a reset of one domain alone during traffic
loses only what the Specification, section Resets, states for it, and the
record numbers show the records lost at the output.

Port timing
-----------

Budgets are given at the chip's pins, against the clock at its own pin, as the
specification's limits state them. The slacks are the worst of each group in
run r09, at the slow corner for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 15 15

   * - pins
     - reference
     - budget
     - setup slack
     - hold slack
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``smp_sop``
     - rising ``clk_smp``
     - change 1.0 to 4.5 ns after an edge, taken at the next edge
     - +0.229 ns
     - +2.016 ns
   * - ``out_data``, ``out_valid``, ``out_sop``
     - rising ``clk_out``
     - valid 12 ns after the edge (8 ns output delay, 0 ns hold), into 10 pF
     - +4.920 ns
     - +2.069 ns
   * - ``out_ready``
     - rising ``clk_out``
     - input delay 2 ns minimum, 9 ns maximum
     - +4.475 ns
     - not reported, as no endpoint's worst hold path starts at it
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_out_n``
     - none in operation
     - reach their synchronizers within 8.51 ns
     - +0.621 ns
     - not timed
   * - ``scan_in``, ``scan_en``, ``scan_out`` in shift and capture
     - rising ``clk_core`` at 50 MHz
     - 0 to 8 ns input and output delay
     - +1.673 ns (``scan_out[5]``)
     - +0.167 ns (``scan_en``)

In the test modes every tester input, the sample and reset pins included, is
held to the same 0 to 8 ns window. Each of them passes a chain of delay cells
behind its pad, and ``scan_en`` then reaches the flops through a buffer tree of
five levels (Physical design, section Test signals). In shift and capture of
run r09 the least hold slack of any tester input is +0.164 ns (``smp_i[2]``
at the fast corner), so every input may change anywhere in its window.

Sample port
-----------

The sender (the channelizer FPGA) must deliver frequency-corrected,
symbol-aligned bursts of 1,024 samples in the packet format of the
Specification, section Sample port and packets, at an average of one burst per
1,600 ``clk_core`` cycles (13.6 us at 117.5 MHz). Up to four bursts above that
rate are absorbed, and a burst that finds no free slot is dropped and counted
(Interface, section Throughput).

The chip takes a sample word from the fourth rising edge of ``clk_smp`` after
``rst_smp_n`` and ``rst_core_n`` are both high, so the sender must not start a
packet earlier. ``smp_valid`` may be low between the words of a packet for any
number of cycles. The chip estimates each burst's carrier phase modulo
90 degrees and rotates the observations back (Specification, section Carrier
phase), so the phase must stay constant over a burst.

Output port
-----------

A byte moves on a rising edge of ``clk_out`` at which ``out_valid`` and
``out_ready`` are both high, and ``out_sop`` marks byte 0 of a record. Each
decoded burst gives one record of 36 bytes in burst arrival order, whether or
not its CRC passes:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - bit 7 CRC passed, bits 6:4 drop count, bit 3 state machine error,
       bit 2 parity checks passed (release 1.1; zero in release 1.0),
       bits 1:0 channel[9:8]
   * - 1
     - channel[7:0]
   * - 2
     - sequence number
   * - 3
     - record number since the core reset, modulo 256
   * - 4 + j
     - payload byte j = 0 to 31, whose bit i is u[8j + i]

In release 1.1 bit 2 is set when the decoder's final hard decisions satisfy
every parity check of the code. A record with bit 2 set and bit 7 clear
carries a codeword whose CRC fails, a wrong codeword or a payload sent with a
bad CRC, and one with both clear a burst whose decoding did not converge. The
framer reads the region again for the flag, so a record of release 1.1 starts
at least 81 core cycles later after its burst than in release 1.0. The rate
of records and the bytes within a record are unchanged.

The receiver must discard a record that ends before its 36th byte, and may use
the record numbers to count records lost in an output reset (Specification,
section Output record).

In operation ``test_mode`` and ``scan_en`` must be held low and
``scan_in[7:0]`` may be tied to either level. Each ``scan_out`` pin is driven
through an and2 gate on ``test_mode``, so ``scan_out[7:0]`` stay low outside
test mode and may be left open.

Tester protocol
---------------

The tester drives ``clk_core`` at 50 MHz (20 ns, rising edges active) and
holds ``test_mode`` high for the whole test and the three reset pins high
during shift. The four stagger groups shift on successive pad edges, so each
chain shifts at 12.5 MHz and a load of chains of length L takes 4L pad edges.
``scan_en`` is raised 0 to 8 ns after the last capture edge and lowered 0 to
8 ns after edge 4L. Each ``scan_in`` pin changes 0 to 8 ns after each shift
edge of its chain, and each ``scan_out`` pin is strobed 15 ns after each shift
edge of its chain. The edge numbering, the windows and the pattern time are
given in Test, section Tester protocol.

The chains of run r09 hold 1,066 to 1,101 flops, so L = 1,101, a load takes
4,404 pad cycles (88.1 us) and a pattern with one capture edge 4,405 cycles.
Chain c belongs to group c / 2 (integer part). Each chain ends on a flop with a
reset, so the first bit of an unload after a reset is known (Test, section
Scan chains). The chain description that comes with the hand-off netlist lists
the flops of each chain in shift order and the number of inverting stages
between its pins, so that the tester can invert the expected bits of flops
whose value arrives inverted.

Process monitor keep-out
------------------------

The south-west corner of the core is left for the process monitor and its
clamps. It is a square of one fifth of the core side, rounded up to whole rows,
which gives 400.68 um for the 2,000 um core of run r09 (floorplan log), with
its lower left corner at the core's, (399.84, 400.68) um. It holds no cell and
no wire on Metal1 to Metal5. The TopMetal1 and TopMetal2 supply straps cross
it, and only supply pads face it from the west and south.

Hand-off views
--------------

``make handoff`` writes the views of the final layout of the latest release,
release 1.4, into the ``handoff`` folder of its build
(``build/tofino_order/handoff``), and every file is rebuilt from the
committed sources. Each timing view is written in a layout session of its own
corner, because with several corners loaded every view takes the slow
corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS with seal ring and fill
     - ``tofino.gds`` (a copy of the final GDS)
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
     - ``tofino_pins.csv`` and the table of section Pads (``pins.rst``)
   * - scan chain description
     - ``tofino.chains.json`` and its table (``chains.rst``)
   * - spare cells (name, cell, location, cluster, and the gate of the fix of
       release 1.3 or 1.4 that a used spare carries)
     - ``tofino_spares.csv`` and its table (``spares.rst``), written by
       ``scripts/spare_check.py`` from the final DEF
   * - spares of release 1.4's fix (gate, inputs, output, tie slots released
       and taken)
     - ``spare_fix.rst``, written by ``scripts/spare_fix.py``

The netlist without supply pins leaves out the bond pads, pad corners and pad
fillers, which carry no logic. The SPEF names the bond pads, so timing with the
SPEF reads the netlist with supply pins, where the tools take those cells for
black boxes. The Liberty views cover the functional mode. The slow and fast
SPEF scale the kit's single extraction model by 1.12 and 0.88 in capacitance,
as the sign-off does.

The SPEF holds the parasitics of every net with routed wire. The 57 signal
port nets have no wire, because each pad pin touches its bond pad pin, and they
are left out of the SPEF as the sign-off's extraction leaves them out. A tool
that reads the SPEF then loads each port net with the Liberty capacitance of
its pins and the 10 pF board load of the constraints, and it reproduces the
sign-off's port figures (section Read-back).

The extraction runs without letting layout faults through. On the layouts of
runs r06 and r09 it found no open and no short, and the router's own wiring check found none either. With the wires of
one net removed from the r06 layout in a session, the extraction stops with an
open on that net.

The views carry the constraints of the ``constraints`` folder, or of the
folder that ``HANDOFF_CONSTRAINTS`` names. These must be the files that the
sign-off run of the same layout read. The views read back below are those of
the r09 layout, written by ``make signoff`` with the constraints that run r09
read.

Read-back
---------

``make handoff-check`` reads every view back with the open tools and fails
when one read-back fails. It compares the port timing of the Liberty view with
the flat timing of the netlist and SPEF in the same tool, and the flat timing
with the figures of the sign-off run. That run must have read the same layout
and the same func, shift and capture constraints, whose checksums in its
report are compared. At each port and for setup and hold the worst path is
compared. Where the sign-off names no path from the same start at that
endpoint, its own worst path there bounds the port's figure. The tolerances
are 0.02 ns against the flat views and 0.15 ns against the sign-off.

The SPEF passes when every net with a load and routed wire is annotated, none
is partly annotated, and the port nets without wire carry no parasitics. Any
other net without parasitics fails it. The port nets without wire are taken
from the DEF and listed in ``port_nets_without_wire.txt`` of the check's
folder.

The three reset pins are left out of the comparison of the Liberty view, and
the check prints the reason. They are bounded by ``set_max_delay
-ignore_clock_latency``, and the view stores each reset arc less the clock
latency at the synchronizers. A tool that reads the view with the same
constraint ignores that latency a second time and reads 2.19 to 2.51 ns too
much setup slack at slow on the views of the r06 layout. The timing of the
reset pins must therefore be taken from the flat views or from the sign-off
run. The reset pins stay in the comparison with the sign-off.

The views of the release 1.1 layout, written by ``make parity-signoff`` in run
r16, were read back against the sign-off run r16 and passed all 21 items: 15
of 15 views present, the GDS and LEF against the die, every loaded net of the
three SPEF files annotated, 82 port checks a corner within 0.02 ns of the flat
views, and 82 to 104 port paths a mode and corner within 0.15 ns of the
sign-off.

Results on the views of the r09 layout, read back against the sign-off run
r09:

.. list-table::
   :header-rows: 1
   :widths: 26 48 12

   * - view
     - read back
     - result
   * - GDS
     - one top cell ``tofino``, bounding box (0, 0) to (2800, 2800) um, the
       die of the DEF
     - pass
   * - LEF
     - macro ``tofino`` of class BLOCK, 2,800 x 2,800 um, 57 signal pins for
       the 57 netlist ports and the four supply pins, every pin with shapes
     - pass
   * - SDC, each mode
     - written from the constraints that the sign-off read, and timed on the
       netlist and SPEF without error
     - pass
   * - netlist and SPEF, each corner
     - 71,077 nets with a load, every one with wire annotated and none partly,
       the 57 port nets on pin capacitance only, and 20 other unannotated
       drivers, which have no load or are on a supply
     - pass
   * - Liberty against the flat views, each corner
     - 82 port checks within 0.004 ns, the three reset pins left out
     - pass
   * - flat views against the sign-off, each mode and corner
     - inputs within 0.087 ns, outputs within 0.098 ns and reset pins within
       0.083 ns
     - pass

The largest differences by corner, over the three modes, are these:

.. list-table::
   :header-rows: 1

   * - corner
     - inputs
     - outputs
     - reset pins
   * - slow
     - 0.087 ns
     - 0.069 ns
     - 0.066 ns
   * - typical
     - 0.076 ns
     - 0.087 ns
     - 0.077 ns
   * - fast
     - 0.072 ns
     - 0.098 ns
     - 0.083 ns

The check was seen to fail on bad inputs, on the views of the r06 layout. A
copy of the slow SPEF without one net (``u_core._0894_``, driven by an SRAM
output of the posterior bank) fails the SPEF item with that net unannotated and leaves the other items as they
were. A slow SPEF that still holds the parasitics of the 57 port nets fails
the SPEF item, and the slow comparisons with the view and the sign-off, in
which the outputs read up to 0.60 ns less setup slack than the sign-off.
Views written with constraints that the sign-off did not read fail the
constraints item.

The read-back does not cover the following. The GDS and LEF are compared in
outline only, and their layers and pin positions are checked against each
other by the sign-off's DRC and LVS, not here. The supply connections of the
netlist with supply pins are not compared with the layout. The shared
constraints file that the mode files source is compared with the views but not
with the sign-off run, whose report does not list it. The pin list and the
chain description are not read back, but their scripts fail on a pad without a
net or signal, or a chain that breaks, leaves its group or does not reach its
pads, and the scan shift simulation runs on the chain description. The Liberty
views were not read by any tool other than OpenSTA.

Each Liberty view gives every input pin a maximum transition of 0.62 ns and
every output pin a maximum capacitance of 2.10 pF at slow (6.50 pF at fast),
both below the board's 1 ns edge and 10 pF load, and its delay tables reach
0.6 ns of input transition and 15 pF of load. A tool that reads a view under
the constraints will report design rule violations at every port, and it
extrapolates the input arcs.

Extraction against the sign-off
-------------------------------

Over the same 71,108 nets of the r06 layout, the hand-off SPEF holds 4.5% more
capacitance than the sign-off's SPEF of that layout (790 against 756 pF at
slow), and the two files give each corner the same capacitance scale. Two
causes share the difference:

- The hand-off extraction counts the metal fill of the layout as grounded
  metal. Without the fill it reads 771 pF, so the fill adds 19 pF (2.6%). The
  sign-off's extraction reads the same layout with its fill and stays below
  the figure without fill.
- The remaining 1.9% comes from the two extraction engines and lies in the
  short nets. Nets under 2 fF read 13% more in the hand-off SPEF, nets of 20
  to 50 fF agree within 0.5%, and nets over 50 fF read 1 to 2% less. A
  deeper context, a wider coupling reach or a coupling threshold of 0.1 fF
  changes the hand-off total by less than 0.001 pF.

The hand-off extraction now leaves the fill out, as the sign-off's does, so
that an integrator reproduces the sign-off figures. With the fill in, the
first read-back of the r09 views put ``scan_in[6]`` 0.16 ns off the sign-off at
slow, over the 0.15 ns tolerance. Without it every port lies within the
figures of the table above. The fill adds about 2.6% of wire capacitance,
which neither the sign-off nor the views count.

Models behind the figures
-------------------------

Some figures of run r09 rest on abstract or typical-only models:

- LVS takes the 14 SRAMs, the pads, bond pads, corners and pad fillers as the
  kit's black boxes, so nothing inside them is compared.
- The timing of every SRAM path rests on the kit's SRAM Liberty, and the
  extraction of the wires over the SRAMs on their LEF abstracts.
- Power and IR drop are analysed at the typical corner only, and the SRAM
  power (17.0 mW of 81.4 mW) comes from the library's access energies at that
  corner. The switching activity comes from a simulation without cell delays,
  so glitch power is left out.
- Gate-level and four-state simulations use the kit's behavioural SRAM models,
  which carry no timing.
- The chip's LEF blocks every layer in use over the whole die, so it holds no
  detail of the wiring inside.

Release 2.0
-----------

Release 2.0 is a new layout of the base layers, built from the sources in
``r2/``. It guards the control registers of the core, so that a one-bit upset
of any of them no longer stops the chip (Specification, section Upsets in
release 2.0), and a sample or output reset alone reaches the core only at
``clk_core`` edges (section Resets). It is delivered on the same die, pad ring
and package as release 1.x, and every other section of this document holds for
it unless this section says otherwise. The figures of this section come from
the layout of the sources of commit 8e839fe in ``build/tofino_r2`` and from the
sign-off run of that layout in ``build/signoff/tofino-r2`` (run r37).

Pinout and pad order
~~~~~~~~~~~~~~~~~~~~

The die outline, pad order, pin shapes and supplies are those of release 1.4.
The sign-off of release 2.0 holds its outline, ports, pin shapes and pin order
to release 1.4's final layout as frozen items, and its frozen check passes on
the layout of ``build/tofino_r2``. The hand-off views were also
compared with those of release 1.4 (``build/tofino_order/handoff``). The pin
lists (``tofino_pins.csv``) are identical, the PIN sections of the two LEF
abstracts are identical for all 57 signal and four supply pins, and the two
netlists declare the same ports. The table of section Pads therefore holds for
release 2.0.

Registers and pins
~~~~~~~~~~~~~~~~~~

Release 2.0 adds no pin and no configuration register. Its top level and its
register file are those of release 1.4's patched sources, and configuration
packets are written as before. The guards have no enable and no status
register, and they are seen from outside only through the error bit.

Error reporting
~~~~~~~~~~~~~~~

The record keeps its 36 bytes, and the error bit is bit 3 of byte 0, as in
section Output port. In operation without upsets the guards never fire, so the
bit stays clear as in release 1.4. The rule for a one-bit upset of a control
register is the following:

- The chip goes on. Every burst whose header arrives after the upset gives its
  record, and so does every burst held in the core at the time, except the
  bursts that the upset register's unit holds.
- Those bursts may be lost, or give a record that is cut short or carries a
  wrong payload and flags.
- The error bit is set in the first record written into the output FIFO after
  the upset is detected, and in no other record. The detection bounds are
  those of the specification's table, 2 core cycles for a parity or
  consistency check and at most 2,048 core cycles for a time-out.
- An upset of a pipeline tag is reported only when it stops its unit.
- An upset of the record number or of a drop count is reported, and the count
  goes on from the upset value, so the record numbers show a gap.
- An upset of an order word that leaves a total order changes the order in
  which the held bursts' records leave, and is not reported. One that leaves
  no oldest held item is repaired and reported as in release 1.4.

The receiver handles these records as before. It discards a record that ends
before its 36th byte, such as the start of a record that an upset framer sends
while idle, and it counts lost records from the gaps in the record numbers.
The reset synchronizers, the sample capture registers, the serializer and the
shift phase counter are not guarded, so an upset of the serializer can still
cut one record on the port without the error bit.

The output FIFO passes a word one ``clk_out`` cycle later than in release 1.4,
because its read side uses the older of its last two synchronized pointers, so
a record can leave a cycle later after its burst. The sample FIFO passes its
words as in release 1.4. The rate of records, the sample port's start after
reset and the bytes of a record are unchanged.

Port resets
~~~~~~~~~~~

A sample or output reset alone clears the core side of its port FIFO at
``clk_core`` edges. Its outputs are held idle from the second or third edge
after the pad falls, its flip-flops are cleared at the next edge, and the
parser's truncation starts with the hold. ``clk_core`` must therefore run during
such a reset, and each of ``rst_smp_n`` and ``rst_out_n`` must be held for
four ``clk_core`` periods as well as for its own minimum (section Resets).
Words that are still in the sample FIFO when the clear is asserted are
discarded with the packet in progress, as the Specification, section Resets,
states.

Scan chains
~~~~~~~~~~~

Release 2.0 keeps the eight chains and the four stagger groups of release 1.x.
Chain c belongs to group c / 2 (integer part), and the tester protocol of
section Tester protocol is unchanged. The guard registers are on the chains
like every other flop, while the 136 spare flops of the pool are kept off
them. The chains were stitched again on the new placement, so the tester must
take the lengths, the flop order and the inversions from release 2.0's chain
description. Its form is that of release 1.4's, and every chain still ends on
a flop with a reset.

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - length, release 2.0
     - inversions, release 2.0
     - length, release 1.4
   * - 0
     - 0
     - 1,107
     - 8
     - 1,084
   * - 1
     - 0
     - 1,107
     - 10
     - 1,084
   * - 2
     - 1
     - 1,102
     - 10
     - 1,100
   * - 3
     - 1
     - 1,102
     - 4
     - 1,101
   * - 4
     - 2
     - 1,114
     - 2
     - 1,077
   * - 5
     - 2
     - 1,114
     - 108
     - 1,078
   * - 6
     - 3
     - 1,086
     - 4
     - 1,080
   * - 7
     - 3
     - 1,089
     - 4
     - 1,082

The chains hold 8,821 flops. With L = 1,114 a load takes 4,456 pad cycles
(89.1 us at 50 MHz) and a pattern with one capture edge 4,457 cycles.

Timing views
~~~~~~~~~~~~

The timing views are written as for release 1.4, from the files of the
``constraints`` folder, which release 2.0 does not change. There is one Liberty view
and one SPEF for each corner, each written in a layout session of its own, and
one SDC for each mode. The port budgets of section Port timing hold unchanged.
The slacks of that section are those of release 1.0, and release 2.0's own
port figures come from its sign-off run in ``build/signoff/tofino-r2``.

The views of release 2.0 were read back against that run (run r37) and passed
all 21 items of section Read-back. Every one of the 76,720 loaded nets is
annotated in each SPEF, and the 57 port nets without wire are left on pin
capacitance. The SPEF leaves 1,219 drivers without a load or on a supply
unannotated, against 20 in run r09, because the outputs of the spare cells are
open. At every corner the 82 port checks of the Liberty views lie within
0.02 ns of the flat views, and every port path of each mode lies within the
0.15 ns tolerance of the sign-off. The reset pins are left out of the Liberty
comparison as in release 1.x, because a timing view cannot hold their bound.

Hand-off files
~~~~~~~~~~~~~~

The views are written by the ``handoff`` target with release 2.0's settings,
which the Makefile variable ``R2`` holds (``ECO=r2``, ``BUILD=build/tofino_r2``,
release 2.0's RTL, its sign-off folder and ``HANDOFF_SOURCE``), into
``build/tofino_r2/handoff``. The ``handoff-check`` target with the same
settings reads them back against the sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS with seal ring and fill
     - ``tofino.gds``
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
     - ``tofino_pins.csv`` (equal to release 1.4's) and ``pins.rst``
   * - scan chain description
     - ``tofino.chains.json`` and its table (``chains.rst``)
   * - spare cells (name, cell, location, cluster, and the clock group and
       reset net of each spare flop)
     - ``tofino_spares.csv`` and its table (``spares.rst``, kept as
       ``doc/spares_2.0.rst``), written by ``scripts/pool_check.py`` from the
       final DEF

The pool holds 1,416 spare cells in 55 clusters. Its 132 spare flops are
clocked from the trees of stagger groups 0 (60 flops), 1 (55) and 2 (17), and
each is reset from the core's synchronized reset. The clock group is the
stagger group whose gate drives the flop's clock tree, and the reset net is the
net on its reset pin. No spare is used by a fix yet, so the table has no
column for a fix and no ``spare_fix.rst`` is handed off.

Status
------

The sizes, power and IR figures of the other documents are derived or
estimated from the plan where they say so. Measured figures come from the runs
listed in ``runs/``. The README gives the sign-off status of the chip, and
``signoff/pending`` lists each limit that is not met yet with its figure.
