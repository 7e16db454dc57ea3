Physical design
===============

TOFINO-CPD is laid out flat on a die of 2,800 um square in IHP SG13G2. A ring
of 79 pads surrounds a square core, which holds the standard cells, the 14
single-port SRAM macros and a keep-out for the process monitor. Signals route
on Metal1 to Metal5. The supply grid uses TopMetal1 and TopMetal2 across the
whole core and Metal5 over the SRAMs. The layout scripts in ``flow/`` build
the floorplan from the netlist and the settings in ``flow/settings.tcl``, and
the floorplan log prints the derivation of the core.

.. list-table:: Layers
   :header-rows: 1

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - cell wiring, supply rails (0.44 um)
   * - Metal2, Metal4
     - vertical
     - signals
   * - Metal3, Metal5
     - horizontal
     - signals, and Metal5 supply straps over the SRAMs
   * - TopMetal1
     - vertical
     - supply ring (east and west sides) and straps
   * - TopMetal2
     - horizontal
     - supply ring (north and south sides) and straps

Die
---

The die is pad limited by its south side, which holds 27 pads: the 21 test and
reset pads, four core supply pads and two IO supply pads. A pad is 80 um wide
and 180 um deep, and a corner cell is 180 um square. Each pad row starts
140 um inside the die edge, which leaves 70 um for the bond pads (70 um square,
outside the pads) and 70 um for the seal ring and its clearance.

.. code-block:: text

   die side = 27 x 80 + 2 x 180 + 2 x 140 = 2,160 + 360 + 280 = 2,800 um

The inner edge of the pad ring lies 140 + 180 = 320 um inside the die edge, so
the core, its supply ring and the pad connections share a square of
2,800 - 2 x 320 = 2,160 um.

Core
----

The core is square and sized for 53% utilization. Utilization is the area of
the standard cells (fill, decap and tap cells aside) and the macros over the
core area less the keep-out. The keep-out is a square of one fifth of the core
side at the south-west corner of the core, so it takes 1/25 of the core. The
placement adds buffers, and the floorplan therefore sizes the core with 6% more
cell area than the netlist has, so that the placed design sits at 53%:

.. code-block:: text

   S = sqrt( (1.06 A_cells + A_macros) / (0.53 x (1 - 0.2^2)) )

``A_cells`` is the area of the synthesized netlist after the scan flop swap,
because a scan flop is larger than the flop that it replaces. The plan's figure
is 0.70 mm2. The floorplan log gives the figure of each netlist, and the
table of runs in ``runs/`` records it. The macro area comes from the kit's LEF
views:

.. list-table:: Macro area
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2
     - 300,205
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 1
     - 70,850
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 1
     - 45,309
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 10
     - 504,891
   * - total
     -
     - 14
     - 921,255

With the planned cell area of 0.70 mm2 the side would be 1,808 um. The
netlist that the flow now places (synthesis of the RTL freeze after the scan
flop swap, floorplan log of run r09) has 1,051,218 um2 of standard cells in
64,587 instances, and the floorplan adds 6% for the buffers that placement
repair inserts, so the floorplan stage derives:

.. code-block:: text

   S        = sqrt( (1,114,291 + 921,255) / (0.53 x (1 - 0.2^2)) ) = 2,000 um
   core     = 2,000.16 x 1,999.62 um at (399.84, 400.68)
   keep-out = 400.68 um square
   utilization after placement 53.02% by the check's definition

Between the core and the pad ring there are (2,160 - 2,000) / 2 = 80 um on
each side. The supply ring takes 65 um of this (20 um from the core edge, then
two rings of 20 um, 5 um apart), which leaves 15 um for the connections from
the pads. A larger core needs a larger die.

The keep-out holds the process monitor and its clamps. It has a placement
blockage and routing obstructions on Metal1 to Metal5, and the rows beside it
start at its east edge, so it holds no cell and no wire below TopMetal1. Only
the TopMetal1 and TopMetal2 straps cross it.

Pads
----

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and supplies
the kit's ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. A pad instance is named ``u_pad_<port>`` or
``u_pad_<port>_<bit>``, and a supply pad ``u_pad_<net>_<side>_<n>``. Slots are
80 um wide and are counted from the west end of the north and south rows and
from the south end of the east and west rows. A slot without a pad is filled
with the kit's IO fillers. The list below is the one in ``flow/pads.tcl``.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 8 82

   * - side
     - pads
     - slot and pad
   * - north
     - 10
     - 0 ``smp_i[1]``, 1 ``smp_i[0]``, 2 ``smp_sop``, 4 IOVSS, 5 IOVDD, 8 VSS,
       9 VDD, 13 ``clk_core``, 18 VSS, 19 VDD
   * - east
     - 18
     - 1 IOVSS, 2 IOVDD, 3 to 10 ``out_data[0]`` to ``out_data[7]``,
       11 ``out_valid``, 12 ``out_sop``, 13 IOVSS, 14 IOVDD, 16 ``out_ready``,
       17 ``clk_out``, 19 VSS, 20 VDD
   * - south
     - 27
     - 0 ``test_mode``, 1 IOVSS, 2 VDD, 3 VSS, 4 VDD, 5 VSS, 6 IOVDD,
       7 ``scan_out[0]``, 8 ``scan_in[0]``, 9 ``scan_out[1]``, 10 ``scan_in[1]``,
       11 ``rst_smp_n``, 12 ``rst_core_n``, 13 ``scan_en``, 14 to 25
       ``scan_out[k]`` and ``scan_in[k]`` in turn for k = 2 to 7,
       26 ``rst_out_n``
   * - west
     - 24
     - 2 IOVDD, 4 IOVSS, 5 VSS, 6 VDD, 7 ``smp_valid``, 8 to 17 ``smp_q[9]`` to
       ``smp_q[0]``, 18 ``clk_smp``, 19 to 26 ``smp_i[9]`` to ``smp_i[2]``

The 57 signal pads are 23 on the sample port, 12 on the output port
(``clk_out`` included), 21 for test and reset, and ``clk_core``. The six VDD
and six VSS pads are two each on the north and south and one each on the east
and west. Each side has one IO supply pair, and the east has a second pair so
that the ten outputs have a pair at each end.

The samples run up the west side from ``smp_valid`` and turn onto the north,
and ``clk_smp`` is the twelfth of the 23 sample pads, in the middle of the
group. ``clk_core`` sits in slot 13 of the north row, at the middle of the die.
On the west and south, only supply pads face the keep-out.

The kit's pads restrict their neighbours. An IOVDD pad breaks the contact rule
Cnt.b against any following pad except an output, and a VDD pad breaks the via
rule TV2.b against a following VDD or IOVDD pad. Such neighbours are therefore
kept a slot apart, and on the full south row an output follows the IOVDD pad.

Floorplan
---------

Data flows from west to east. The sample capture registers sit beside the
``clk_smp`` pad in the north-west, and the parser and correlators below the
demodulator in the south-west (the placement put them there, since only the two
port fences are regions). The demodulator is in the centre of the west half, the decoder's lanes and rotators
in a band west of the decoder memories, and the framer in the south-east next
to the output pads. The south edge of the core carries no macro, because the
test, reset and scan nets enter there and a macro blocks Metal1 to Metal4.

The kit's SRAMs have all their pins on one edge, at the bottom in orientation
R0, so MX turns them to the top. Positions are given from the core's lower left
corner for the planned 1,808 um core. ``flow/macros.tcl`` derives them from the
core's edges, so on the 2,000 um core of the flow they move with those edges,
snaps them to the routing grid and finds the macros by master and instance
name.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 12 12 20 26

   * - memory (under ``u_core``)
     - master
     - orientation
     - lower left (um)
     - pins face
   * - observation, ``u_bcjr_demod.u_obs.g_macro[0]``
     - 512x64
     - R0
     - (20, 1616.7)
     - south, into the 100 um channel
   * - observation, ``u_bcjr_demod.u_obs.g_macro[1]``
     - 512x64
     - MX
     - (20, 1325.4)
     - north, into the same channel
   * - forward metrics, ``u_bcjr_demod.u_alpha_memory``
     - 256x48
     - R0
     - (43.5, 1166.6)
     - south, toward the demodulator
   * - LLRs, ``u_bcjr_demod.u_llr_memory``
     - 512x16
     - MX
     - (223.4, 455.2)
     - north, toward the demodulator
   * - check state, ``u_ldpc_dec.u_check.g_macro[0]`` and ``[1]``
     - 64x64
     - R0, MX
     - (1023.6, 1743.7), (1023.6, 1539.3)
     - into their 140 um channel
   * - check state, ``g_macro[2]`` and ``[3]``
     - 64x64
     - R0, MX
     - (1023.6, 1465.0), (1023.6, 1260.6)
     - into their channel
   * - posteriors, ``u_ldpc_dec.u_post.g_bank[0].u_high`` and ``u_low``
     - 64x64
     - R0, MX
     - (1023.6, 1186.2), (1023.6, 981.9)
     - into their channel
   * - posteriors, ``g_bank[1].u_high`` and ``u_low``
     - 64x64
     - R0, MX
     - (1023.6, 907.5), (1023.6, 703.2)
     - into their channel
   * - check state, ``g_macro[4]`` and ``[5]``
     - 64x64
     - R0, MX
     - (1023.6, 628.8), (1023.6, 424.4)
     - into their channel

The two observation macros form a facing pair along the north edge of the west
half, 20 um from the west edge. The correlator writes them and the demodulator
reads them, and both reach the pins from the channel between the macros, which
opens east toward the demodulator. The forward-metric macro lies 40 um below
the observation pair and the LLR macro 520 um below that, and the demodulator
fills the space between them. Both are centred on the demodulator's column,
halfway between the west edge of the core and the decoder band, and their pins
face it. The LLR macro ends 455 um above the south edge.

The ten decoder strips stand in one column against the east edge, in five
facing pairs with the upper strip in R0 and the lower in MX, so that both pin
edges face a shared 140 um channel. Pairs are 10 um apart back to back, so a
pair takes 2 x 64.36 + 140 + 10 = 278.7 um and the column 1,383.6 um, and it
ends 424.4 um above the south edge. The two posterior banks are the third and
fourth pairs from the top, where the demodulator and the framer also reach
them, and each bank's two macros (lanes 0 to 7 in ``u_low``, 8 to 15 in
``u_high``) share a channel. Check-state pairs lie above and below them. The
buses leave the channels westward on Metal3 and Metal5 into the 340 um band
that holds the lanes and rotators, because the strips block Metal1 to Metal4
and Metal5 runs horizontally. The framer sits below the column.

A channel must carry the routed pins of both macros of its pair westward on
the two horizontal signal layers. A 64x64 macro routes 138 signals (64 data
in, 64 data out, 6 address, clock, enable, write and read enables), and the
bit mask, delay and BIST inputs are tied by cells beside the pins. At a track
pitch of 0.42 um, with the global router's capacity adjustments of 0.5 on
Metal3 and 0.15 on Metal5, a micron of channel carries (0.5 + 0.85) / 0.42 =
3.2 tracks:

.. code-block:: text

   decoder pair      2 x 138 / 3.2 = 86 um   against a 140 um channel
   observation pair  2 x 141 / 3.2 = 88 um   against a 100 um channel

The decoder channels carry a soft placement blockage, so global placement
leaves them to the buses, and only the tie cells of the macro inputs and the
buffers of later repair stand there. The observation macros reach 804 um from
the west edge, which is 121 um into the decoder band at the top of the planned
core. Halos, channel widths and the band are set from the global-route
congestion map of each placement, and the arrangement is redrawn if a channel
overflows.

The core is as large as the pad ring allows, so its rows outside the channels
and fences hold cells at a density of only 0.48 (1.034 of 2.166 mm2 at
placement). The placer spreads cells until no region exceeds its target of
0.62, which run r05 chose because a lower target crowded the decoder band, and
stops there. Connected logic therefore settles at about 0.60 and about a
quarter of the free rows stays empty where nothing pulls cells: along the
south edge, whose pads carry only test, reset and scan, along the west edge,
and in seams between units. In the west half these are the seam between the
demodulator and the decoder band (x 950 to 1,200 um, y 1,400 to 1,550 um), the
east end of the observation channel, a seam between the decoder lanes, the
framer and the scheduler (x 1,300 to 1,500 um, y 700 to 800 um) and a pocket
among the correlators. These regions are a side effect of the density target
and no reserve. The packed bins of 50 um hold cells at 0.604 after placement
and 0.624 in release 1.2, and their routed wire fills 22 to 29% of the Metal2
and Metal3 tracks on average (34 to 46% at the 95th percentile) against the 60
and 50% that the global router keeps, so they route well inside the adjusted
capacity. The only overflow of the global route lies at the west mouths of the
decoder channels. Ten bins of 1,116 in release 1.2 lie above the 80% local
density that the supply grid assumes (Supply grid), filled by the clock tree
and repair after placement, and the IR sign-off passed with them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - operation
     - test modes
     - sinks
   * - ``clk_core``
     - north slot 13
     - 117.5 MHz (8.51 ns)
     - 50 MHz (20 ns) from the same pad
     - the shift phase counter and the four group gates, then the core
       units
   * - ``clk_smp``
     - west slot 18
     - 100 MHz, forwarded with the samples
     - replaced by group 0
     - ``smp_capture`` and the write side of the sample FIFO
   * - ``clk_out``
     - east slot 17
     - 50 MHz from the board
     - replaced by group 3
     - the read side of the output FIFO and the serializer

The three clocks are asynchronous and meet only in the two dual-clock FIFOs and
the reset synchronizers.

The ``clk_core`` pad drives six loads: the two flops of the shift phase counter
and the four stagger group gates of ``u_test_ctrl`` (``u_gate_group0`` to
``u_gate_group3``, each a ``clock_gate`` around ``sg13g2_slgcp_1`` with its
test enable tied low). The gates form the root of the core tree and are
placed together, so that their inputs see the same edge. Each drives the tree
of its group (``clk_group0`` to ``clk_group3``), and the units of each group
are listed in Test, section Scan chains. Functional clock gates
(``clock_gate``, test enable ``scan_en``) sit inside the group trees in the
correlator, demodulator, decoder lanes and register bank. No generated clock
is defined at any gate, so timing treats each group clock as ``clk_core``.

The test clock muxes ``u_mux_sample`` and ``u_mux_output`` (``clock_mux``
around ``sg13g2_mux2_2``, selected by ``test_mode``) pass ``clk_smp`` and
``clk_out`` in operation and the group 0 and group 3 clocks in test mode. In
operation each mux is the root of its domain's tree, so the layout must place
it near its pad and its registers. In test mode its input comes from the core
root, and the tree must bring that path within the skew of its group.

Skew within a clock, and within a stagger group, is 0.6 ns or less at each
corner. In operation and in capture all four gates are open and the four group
trees form one clock, so they are balanced to one insertion delay, and capture
edges in different groups are aligned to 0.6 ns. In shift, group g + 1 takes
the pad edge after group g (Test, section Shift), so at any flop the edges of
successive groups are

.. code-block:: text

   20 ns - (difference of group insertion delays) >= 20 - 0.6 = 19.4 ns

apart at every corner, against the specification's minimum of 2.5 ns.

No net, clock nets included, drives more than eight pins. A group of about
2,000 sinks therefore needs four buffer levels below its gate
(8^3 = 512 < 2,000 <= 8^4 = 4,096), and the tree of the whole core five.

Test signals
------------

In shift and capture the tester pins are timed against ``clk_core`` at its
pad with 0 ns of hold, while the flops that they reach are clocked one tree
insertion delay later (2.8 to 3.2 ns at slow, 1.2 to 1.3 ns at fast). Each
tester input (the three reset pins, ``scan_en``, the eight ``scan_in`` pins and
the sample and ``out_ready`` pins) therefore passes a chain of delay cells
right behind its pad. After the tree is built, the flow adds one cell a round
to each chain until hold meets 0.4 ns at both corners (0.2 ns for the sample
pins, whose chains also take functional setup slack), and the ECO stage adds
more where the extracted wires leave less than 0.2 ns. Hold inside the core
in the test modes is repaired in the same stages, with the tester ports left
to their chains.

``scan_en`` reaches 8,688 pins, the scan enables of every flop and the logic of
the test controller. It drives a tree built from its pad: the pins are grouped
by location, eight to a buffer, and the buffers again, in five levels
(``sg13g2_buf_2`` at the leaves, then ``buf_4``, two levels of ``buf_8`` and a
``buf_16`` root beside the pad). The tree's cells are kept out of timing
repair, and its nets are repaired for slew on extracted wires in the ECO stage.
Cells and nets of the tree have different names, because a SPEF reader takes
a net's node ``NAME:N`` for a pin of an instance ``NAME``.

Each ``scan_out`` leaves the core through an ``sg13g2_and2_1`` whose other input
is ``test_mode``, so the pin is low in functional mode whatever the chain holds.

Each tied pin has its own tie cell. Buffers that synthesis puts behind a tie
cell are taken out before the tie cells are split, so that no constant runs
across the core on one net.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - element
     - layer
     - width
     - pitch and placement
   * - core ring, VDD outside and VSS inside
     - TopMetal2 north and south, TopMetal1 east and west
     - 20 um
     - 5 um apart, 20 um outside the core, joined by short stripes at each
       pad slot to the core supply bus that runs through the pad ring
   * - cell rails
     - Metal1
     - 0.44 um
     - on each row boundary, VDD and VSS in turn (one rail of each net in
       7.56 um)
   * - straps
     - TopMetal1, vertical
     - 6 um
     - 50.4 um for each net, VDD and VSS alternating at 25.2 um, ends on the
       ring
   * - straps
     - TopMetal2, horizontal
     - 5 um
     - 50.4 um for each net, VDD and VSS alternating at 25.2 um, ends on the
       ring
   * - via stacks
     - TopVia1 and Via4 to Via1
     - 4 cuts a level
     - at every crossing of a TopMetal1 strap with a Metal1 rail of its net
   * - SRAM straps
     - Metal5, horizontal
     - 3 um
     - 20 um pitch over each macro, joined down to its Metal4 supply pins
       (VDD!, VDDARRAY!, VSS!) and up to TopMetal1

Metal1 rails and Metal5 both run horizontally, so a Metal5 strap could feed
only the rail below it. The rails are therefore fed from TopMetal1 through via
stacks at each crossing. Metal5 carries supply only across the SRAMs, so the
decoder channels keep all of their Metal5 tracks for the buses. The strap pitch
is a multiple of both track pitches (105 x 0.48 um and 120 x 0.42 um).

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines wider than 5 um
that run side by side for more than 50 um. The router's rules do not hold it,
so the grid is drawn to meet it and the floorplan check measures it on each
placed database. The two 20 um ring lines are exactly 5 um apart. The straps
are 5 um wide, which the rule does not cover, and 20 um apart. The pad stripes
are at most 20 um wide and at least 13 um from a stripe of the other net.

IR drop
-------

The specification's limit is a static drop of 2% per rail at 1.25 times the
power of the worse of the two workloads. The drop is linear in the current, so
this is 2% / 1.25 = 1.6% at each workload's own power, which is 19.2 mV at the
1.2 V supply. The sign-off IR analysis takes the power of each workload's run on
the final netlist at the typical corner and feeds each rail at its pads. The
figures below are estimates made before those runs exist.

.. list-table:: Estimated power at 1.2 V, typical corner
   :header-rows: 1
   :widths: 14 50 18 18

   * - part
     - basis
     - full load at 117.5 MHz
     - shift at 50 MHz
   * - SRAMs
     - library read and write energies of 20 to 80 pJ. Full load makes
       about 7.7 accesses a cycle (350 pJ). In shift each macro is taken to
       be accessed at each edge of its group (740 pJ at 12.5 MHz).
     - 41 mW
     - 9 mW
   * - flops
     - 8,000 flops at 60 fJ a clock (library clock and data energy). A flop
       is clocked at 117.5 MHz in operation and at 12.5 MHz in shift.
     - 56 mW
     - 6 mW
   * - clock tree
     - 8 fF of pin and wire a sink, 64 pF in all, half again for the
       buffers. In shift each group tree runs at 12.5 MHz.
     - 16 mW
     - 2 mW
   * - logic
     - 25,000 nets of 10 fF, 14.4 fJ a toggle with internal power. In
       operation a net toggles 0.3 times a cycle, glitches included. In shift
       a quarter of the nets toggle once at each pad edge on random data.
     - 13 mW
     - 5 mW
   * - total
     -
     - 0.13 W
     - 0.02 W

The full load is the worse workload by a factor of six. The activity is
assumed, not simulated, so the grid is sized for planning figures 1.5 times
the estimates: 0.2 W (167 mA a rail) at full load and 0.03 W (25 mA) in
shift. At full load the macros take a third of the power through their own
Metal5 straps, and the cells take the rest through the rails.

The drop has three parts:

- **Via stack and rail.** A stack feeds 7.56 x 50.4 = 381 um2 of rows. At a
  local cell density of 80%, 111 mA of cell current over 0.70 mm2 of cells
  puts 49 uA through a stack of 21 ohm (four cuts of 20 ohm on each of Via1 to
  Via4, four of 4 ohm on TopVia1), which is 1.0 mV. The rail between two
  stacks, fed from both ends, adds
  ``lambda x p^2 x r / 8 = 0.97 uA/um x 50.4^2 x 0.31 ohm/um / 8 = 0.1 mV``.
- **Straps.** For a square sheet fed on all four edges, the drop at the
  centre is ``0.0737 x I x R``, whatever its size. One net's TopMetal1 straps
  make a sheet of 0.021 x 50.4 / 6 = 0.176 ohm, and its TopMetal2 straps one
  of 0.0145 x 50.4 / 5 = 0.146 ohm. With the higher of the two, 167 mA drops
  2.2 mV.
- **Ring.** Three of the six VDD pads face the keep-out, two at the west end
  of the south side and one low on the west side. The ring from the east VDD
  pad round the south-east corner to the south VDD pads is 3.2 mm long, and
  the south-east of the core is the farthest point from the pads. A resistor
  model of the ring and both strap layers (strap segments between crossings,
  ring segments between strap ends, each pad an ideal source at its slot, and
  the current spread evenly over the core outside the keep-out) gives 8.0 mV
  for straps and ring together at 0.2 W on VDD and 7.4 mV on VSS, so the ring
  adds about 6 mV to the sheet's 2.2 mV. The worst point lies near the
  south-east corner.

.. list-table:: Drop per rail at the planning figures
   :header-rows: 1

   * - part
     - full load, 0.2 W
     - shift, 0.03 W
   * - via stack and rail
     - 1.1 mV
     - 0.2 mV
   * - straps and ring (VDD)
     - 8.0 mV
     - 1.2 mV
   * - total
     - 9.1 mV (0.76%)
     - 1.4 mV (0.11%)
   * - limit
     - 19.2 mV (1.6%)
     - 19.2 mV (1.6%)

The metal share of the straps (width over pitch) mainly sets the strap and
ring part, and the pitch alone sets the stack and rail part, which grows with
the pitch for the stacks and with its square for the rails. The same model
gives these totals on VDD at full load:

.. list-table:: Strap choices at 0.2 W
   :header-rows: 1

   * - TopMetal1 and TopMetal2 width, pitch a net
     - straps and ring
     - stack and rail
     - total
   * - 6 and 5 um, 50.4 um (the grid)
     - 8.0 mV
     - 1.1 mV
     - 9.1 mV
   * - 1.64 and 2 um (narrowest legal), 50.4 um
     - 15.0 mV
     - 1.1 mV
     - 16.1 mV
   * - 6 and 5 um, 100.8 um
     - 12.0 mV
     - 2.4 mV
     - 14.4 mV
   * - 3.5 and 3 um, 100.8 um
     - 16.3 mV
     - 2.4 mV
     - 18.7 mV
   * - 3 and 2.5 um, 100.8 um
     - 17.8 mV
     - 2.4 mV
     - 20.2 mV, over the limit
   * - 6 and 5 um, 201.6 um
     - 17.9 mV
     - 5.6 mV
     - 23.5 mV, over the limit

Full load therefore asks for a pitch of about 100 um or less and at least
3.5 um of TopMetal1 and 3 um of TopMetal2 in each pitch of 100.8 um, or the
narrowest legal straps at 50.4 um. The grid uses 6 and 5 um at 50.4 um and
keeps more than half of the budget in reserve, because the power is an
estimate.
TopMetal2 stays at 5 um, the widest line that rule TM2.bR leaves out. In shift
the narrowest legal straps at 50.4 um give 2.3 mV with the ring and 2.4 mV in
all, so the shift workload sets no bound on the grid.

The ring part is pessimistic, because the model leaves out the core supply bus
of the pad ring, which the grid joins to the core ring at each pad slot. With
that bus in parallel, the same model gives 6.8 mV instead of 8.0 mV at full
load. The uniform current density covers both workloads, so a grid that meets
the limit at 1.25 times the full load also meets it with the shift workload's
pattern of current at that power.

Functional ECO
--------------

Release 1.1 is made on the final database of release 1.0 by
``flow/eco_parity.tcl`` (Parity flag ECO). The metal fill and the filler cells
are taken out, and every cell of the release is FIRM and, during repair,
dont_touch, as is every release net that the ECO does not connect to. The
patch's cells go in with the nets of ``scripts/eco_patch.py``, and its new
flops become scan twins. Each new flop is spliced into chain 0 or 1 of its
stagger group at the link that adds the least wire. A link through a repeater
stays at the scan pin unless the repeater drives that pin alone, because the
release's repair buffers can carry a functional signal and a scan link at once.
New flops take a clock leaf of their group with room, or a new leaf buffer of
the leaf's own master on the branch above, and the same holds for the scan
enable tree. The new cells are spread by a global placement of their own around
the FIRM cells and legalized. Each new cell then slides along the free sites of
its gap in the row, or is mirrored, to the place where the fewest release nets
have Metal1 or Metal2 wires over its pins, within its row segment and clear of
blockages and macro halos. Only nets whose pins changed lose their wires
before incremental global and detailed routing.

The detailed router rips up and reroutes any wire next to a new one, so the
release's nets are held while it runs: each routed release net has its wire
detached, its shapes stand in as special wires that the router takes as fixed,
and the wire is attached again afterwards, unchanged. Three kinds of release
nets are let go and may move: those whose Metal1 or Metal2 wires lie over a pin
of a net to route (without them some pins have no way in), those whose wires
cross the global routes of the ECO's nets with a half perimeter over 300 um on
the same layer (held, these long nets detour, and repair then buffers them),
and those that a violation of the router names, after which it routes again,
at most four times. A let-go net that the router left as it was is held again in
later routes. Run r15 records how the held wires took the release nets that the
router moved from 183 to 134. Slew, capacitance and fanout of
the ECO's nets and setup and hold are then repaired on extracted wires, in at
most two rounds. The stage ends by comparing the layout's netlist with the
synthesis of the patched RTL by random simulation, and ``flow/finish.tcl``
adds the fill and writes the GDS as for release 1.0.

Spare cells
-----------

Release 1.2 adds a pool of spare cells to the base layers of release 1.1, so
that a later functional fix of tens of gates and a few registers can be made
in the metal and via layers alone. The pool is placed by
``flow/eco_spares.tcl`` on the final database of release 1.1, in sites that
filler cells held, from the plan that ``scripts/spare_plan.py`` derives from
the final DEF of release 1.1. No release cell is moved, resized or removed,
and no cell but the pool is added.

Each cluster holds the same 25 cells. The mix follows the gates that the
functional ECO of release 1.1 added, counted between the final DEFs of
releases 1.0 and 1.1. Of its 619 new cells, 36 are registers, 11 are clock
leaf buffers and 35 are repair buffers of the flow, which leaves 537 gates
of the patch:

.. list-table:: Gates of the release 1.1 ECO
   :header-rows: 1

   * - cell
     - added
     - share
   * - sg13g2_a22oi_1
     - 98
     - 18.2%
   * - sg13g2_inv_1
     - 85
     - 15.8%
   * - sg13g2_o21ai_1
     - 59
     - 11.0%
   * - sg13g2_nor2_1
     - 57
     - 10.6%
   * - sg13g2_nand2_1
     - 49
     - 9.1%
   * - buffers (buf_1, buf_2, buf_4, buf_8)
     - 35
     - 6.5%
   * - sg13g2_a21oi_1, sg13g2_xnor2_1
     - 32 each
     - 6.0% each
   * - others (a221oi 16, nand3 16, nand2b 14, or2 12, nor2b 7, nor3 6, a21o 5, and2 4, nor4 4, and 6 more)
     - 90
     - 16.8%

Every cluster holds one cell of each type that a fix most often needs:
inverters and buffers, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, XOR2,
XNOR2, MUX2 and the hold delay cell, and two registers. The registers are the
scan flop with reset and both outputs (``sg13g2_sdfrbp_1``, the twin of the
design's ``sg13g2_sdfrbpq_1`` with ``Q_N`` added), so that a new register can
join a scan chain by metal alone and take either polarity. The second
inverter is an ``sg13g2_inv_4``, the commonest clock leaf of the tree, so that
a spare flop can take a clock leaf of its own. Types are then doubled in order
of their share while the cluster's inputs fit on six tie cells (48 inputs at
the fanout limit of 8), which admits AOI22 and OAI21, not NOR2. The bound of
six tie cells comes from the size of the pool: 53 clusters of 25 cells are
1.87% of release 1.1's placed cells, and a 27th cell would take the pool over
2%. A cluster thus has 17 gates and 2 registers.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - sg13g2_sdfrbp_1
     - 2
     - tie-low (``CLK``, ``D``, ``SCD``, ``SCE``, ``RESET_B``)
   * - sg13g2_inv_1, sg13g2_inv_4
     - 1 each
     - tie-low
   * - sg13g2_buf_1, sg13g2_buf_2
     - 1 each
     - tie-low
   * - sg13g2_o21ai_1, sg13g2_a22oi_1
     - 2 each
     - tie-low
   * - sg13g2_nor2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_xnor2_1
     - 1 each
     - tie-low
   * - sg13g2_mux2_1, sg13g2_dlygate4sd3_1
     - 1 each
     - tie-low
   * - sg13g2_nand2_1, sg13g2_and2_1, sg13g2_a21oi_1
     - 1 each
     - tie-high
   * - sg13g2_tielo
     - 5
     - drives 8 inputs each
   * - sg13g2_tiehi
     - 1
     - drives 7 inputs

Every spare input is tied, and every output is left open. The 40 inputs that
go low need five tie-low cells, and the seven of the NAND2, AND2 and AOI21 go
to the cluster's tie-high cell, so that tie cells of both kinds are wired and
checked. The spare flops sit in reset (``RESET_B`` low, so ``Q`` is 0 and
``Q_N`` is 1 from power-up), with clock, data, scan input and scan enable low,
and are on no scan chain. No spare input sees a clock, the scan enable, a
reset pin or ``test_mode``, so no spare toggles in the functional, shift or
capture mode, and the chains, their lengths and the clock tree stay those of
release 1.1. The chain checks count a flop named ``spare_*`` whose scan input
is on a tie cell apart from the scan flops. Each tie net joins one tie cell to
at most eight pins of its own cluster, within 63 um.

The table of every spare cell with its place and cluster is ``doc/spares.rst``,
which ``make handoff`` writes from the final layout (committed from that of
run r26, with the gate that each used spare carries). The spares of each
metal-only fix are listed in ``doc/spare_fix.rst`` (release 1.3) and
``doc/spare_fix_1.4.rst``. Spare cells are named ``spare_cNN_KIND_N`` (``spare_c07_nand2_0``), tie cells
``spare_cNN_tielo_N`` and ``spare_cNN_tiehi_0``, and tie nets
``spare_cNN_loN`` and ``spare_cNN_hi0``, where NN numbers the cluster. The
spare cells and the tie nets are dont_touch in the database, so that no
repair takes or removes them, and a later session finds a cluster by its
name. The stage sets dont_touch after the tie nets are connected, because the
database refuses a connection to a dont_touch cell.

The plan places a cluster within 250 um, by Manhattan distance, of every
placed standard cell, from the cell's centre to the mean of the centres of the
cluster's cells. A ball of the Manhattan metric is a square in the coordinates
u = x + y and v = x - y, so the plan covers the cells with squares of
half-side 222 um in these coordinates, strip by strip, and keeps the offset of
the strips that needs the fewest. Each cluster centre then moves to the free
site, outside the decoder's channels where one serves, that still leaves every
cell of its square within 242 um, and clusters are added where none does. This
leaves 20 um to move onto free sites and 8 um for the spread of a cluster's
cells about its centre. Four clusters more go to the logic most likely to
change: two at the centres of the output framer's cells (the record format,
changed once in release 1.1), one at the burst scheduler (the number of passes
and iterations) and one at the configuration registers. A fix there then has
twice the cells within reach.

The cells of a cluster take free sites within 40 um of rows and 80 um along
the rows from its centre, largest first, and the tie cells then go to the
middle of their loads. A site is taken only where no release wire or via on
Metal1 lies over the cell or within 0.2 um of it, because the cell's own
Metal1 would short to it, and where each pin to connect has a Metal2 track
over it (or its middle) with no release Metal2 within 0.36 um, because the
router could not reach the pin otherwise. Each release shape on Metal2 over
the cell counts as 4 um of distance, and a site in a decoder channel as 40 um.
The 16 clusters in the channels serve the channels' own cells (tie cells of
macro inputs, repair buffers and delay chains), which lie over 250 um from any
site outside them.

.. list-table:: Pool of the plan on release 1.1 (``build/tofino_spares/spare_plan.log``)
   :header-rows: 1

   * - item
     - value
   * - clusters by cover, by reach, near changing logic
     - 46, 3, 4
   * - cells (25 a cluster, ties included)
     - 1,325
   * - share of the 70,723 placed cells of release 1.1
     - 1.87% (bounds 1% to 2%, 708 to 1,414 cells)
   * - worst distance of a placed cell to its nearest cluster
     - 247.7 um (limit 250 um)
   * - second and third nearest cluster, median and worst
     - 264 and 480 um, 333 and 611 um
   * - nearest spare of one type, worst over the types
     - 261.5 um (``sg13g2_tiehi``), 260.0 um for the flop and ``sg13g2_inv_1``
   * - largest distance of a cluster's cell from its centre, median and worst
     - 25 um and 79 um
   * - tie nets
     - 318

The reach is that of clusters. A fix that needs more of one type than a
cluster holds, or a third NOR2, takes cells from clusters farther away (the
second nearest at up to 480 um), which a buffer of the pool can drive.

The stage's own goals follow from the plan: 1,325 cells added, none removed,
moved or resized, and at most 350 nets rerouted (318 tie nets, the two supply
nets that the new cells join, and 30 release nets, a tenth of the tie nets,
that the router may have to move to reach the new pins). The sign-off counted
319 (run r19). The new cells join the supply nets through their wildcard pins
and the rails in place, so neither supply net changed, and the 319th is the
metal fill, which the sign-off's frozen check reads as one net named ``fill``
and which the stage removes and the finish draws again (record r22).

The plan tested the pins that a cell of the pool has connected, its inputs,
but not its open output, which only a fix connects. On the final layout of
release 1.2, 150 of the 1,007 logic spares have a pin that another net's wire
shuts in by the same test (a Metal2 track over the pin free of other Metal2
within 0.36 um, and no other Metal1 beside it): 126 outputs and 39 inputs,
which tie nets routed after the plan shut in. ``or2``, ``and2`` and ``inv``
lose the most (17, 15 and 17 of 53). A fix passes these over (Metal-only
fixes).

Metal-only fixes
----------------

A fix on release 1.2 changes only Metal1 to TopMetal2 and the vias. It finds
the nearest spares of each needed type by a query on the database (the
instances ``spare_*`` of a master and their distance to the gates that the fix
changes), or in the table of spare cells that ``make handoff`` writes. It
clears dont_touch on the spares and tie nets that it uses, and sets it again
afterwards. Each input of a used spare is taken off its tie net, whose wire is
cut back to the remaining pins, and the output joins the new net. The freed
slots on the tie nets take the constants that the fix needs (each cluster's
tie-high has one free slot besides).

A spare flop is clocked from the input net of a leaf of its stagger group
(each such net has at most seven pins), through a spare of the leaf's own
polarity, the ``sg13g2_inv_4`` behind an inverter leaf or a buffer behind a
buffer leaf, so that it sees the leaf's edge. A unit behind a functional clock
gate takes a leaf of that gate's tree, or the gated clock's enable through the
cluster's MUX2. The scan enable leaves drive eight pins, so one is split: two
of its loads move onto a spare buffer that the leaf drives, and the spare flop
takes the freed slot for ``SCE``. The flop joins a chain of its group between
two flops, from ``Q`` of the one before to its ``SCD`` and from its ``Q`` to the
next flop's ``SCD``. ``RESET_B`` goes to the reset net of its domain, or to a
free tie-high slot for a register without reset. The chain then has one flop
more, and the chain description and the test patterns are written again. An
antenna miss on a new net is cured in metal, by a jump to a higher layer near
the gate.

The fix's sign-off keeps ``base_layers`` under ``[frozen]`` with the final
database of release 1.2 as its start, besides ports, pins, pin order, outline
and placement, so that any change of a cell or its place fails it. It keeps
``clock_tree`` too, with an ``except`` list that names the spares that join
the tree and their new leaf nets, with the reason, as release 1.1 listed its
new leaf buffers.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the first fix made this way. It ends the framer's read and the
framer's record at every index from their last step up, clears the framer's
check sum when a record starts, ends a decoder chunk also at layer 15 of an
iteration past its last, and reports each of these counts as an error
(Specification, section Upsets, and ``eco/upset.patch``). Its 22 gates stand
on spares of seven clusters and take 14 pins of release cells, 44 tie slots
are released and one is taken (``eco/upset_fix.tsv``, and the table that
``scripts/spare_fix.py`` writes, in the hand-off). No spare flop is used, so
the clock tree, the scan chains and the chain description stay as they are.

``flow/eco_upset.tcl`` reads release 1.2's final database, removes the metal
fill but keeps the filler cells, lifts dont_touch on the cells and nets that it
touches and sets it again afterwards, and makes the table's connections. The
wires of every net whose pins change are removed, and the router routes them
again while every other routed net is held as special wires, as in the spare
stage. The stage fails if a cell is added, removed, moved or resized, or if
the antenna check finds anything, and lists any other net that the router
moved. ``scripts/fix_check.py`` then compares the layout's netlist with the
synthesis of the patched RTL on 131,072 random patterns of the register
states.

The fix differs from the procedure above in these points:

- Each gate names a release cell that it serves, and stands on the nearest
  spare of its kind to that cell. The first layout took for each gate the
  spare nearest to all its ends, which spread the decoder's gates over two
  clusters 700 um apart, and a review estimated 2.2 ns of negative slack on
  the decoder's state (Design review, row U1).
- A spare is taken only where every pin to connect, the output included,
  passes the pin test of the pool's plan. The first trial of the stage stopped
  on an ``or2`` whose output lay under a release wire on Metal2.
- A gate takes another kind where the nearest spare of its own kind is shut
  in or used. An ``xnor2`` with one input on its own tie-low net inverts, and
  a ``mux2`` with one data input on its tie-low net ands. One ``a22oi`` input
  takes a free slot of a tie-high net.
- A branch of 370 to 800 um is driven by the pool's ``buf_2`` or ``inv_4``,
  and a gate whose release input comes from a weak cell stands as near to it
  as the pool allows. In the first layouts such branches on ``_1`` gates left
  19 core pins over the 1.0 ns slew limit.
- The errors are formed from registers alone (the state, the request and the
  counts), never from the granted request, so that the framer's request and
  release, among the slowest paths of the design, gain only the load of one
  pin.
- A release net takes a spare input only while its loads stay within the
  fanout limit of 8. ``read_index[5]`` already drives 8, so the read end takes
  bit 5 from its inverter.
- The goal on nets rerouted is the count of nets whose pins change, plus one
  for the metal fill.

Release 1.4
~~~~~~~~~~~

Release 1.4 repairs an order word of the scheduler that holds no oldest item
(Specification, section Upsets, and ``eco/order.patch``, applied after
``eco/upset.patch``). Its gates stand on spares of release 1.3's layout.

**The logic.** A cycle among held items needs three of them, and any three of
the four slots include slot 0 or 1, any three regions region 0 or 3. The slot
word is repaired when slot 0 or 1 is complete, ``ready_found`` is low and no
burst is taken; the region word when region 0 or 3 is held, no held region is
the oldest and no burst starts. The repair sets bits 1 to 4 of the slot word
(slots 0 and 1 before 2 and 3) and bits 1 to 5 of the region word (regions in
turn but for the pair 0 and 1), both total orders whatever the other bits
hold, and either repair goes into the scheduler's error register. The release
netlist has ``ready_found``, the oldest terms of regions 1 and 2 and the held
decodes as nets, but no net for the oldest terms of regions 0 and 3:
region 0 is the oldest where ``_0212_`` (held[3] and not after region 0) is
low and held[0] & y0 holds, y0 being no held region 1 or 2 before it, and
region 3 where ``_0212_`` is high and ``_0214_ & _0213_``, so a mux2 on
``_0212_`` gives both. The register inputs are reached at the nets that enable
the order bits: slot bits 1 and 3 through one ``o21ai`` input, bit 2 through
the OR input of an ``a21o``, bit 4 through an AND input of its ``a21oi``;
region bits 1 and 3 through ``_1462_`` and bits 2, 4 and 5 through ``_1470_``.
The enables are gates of ``burst_take`` or ``new_go``, constant while that is
low, and each repair is low while its allocation is high, so an enable and the
repair meet in an ``xor2`` where an AND with one inverted input would
otherwise stand. ``scripts/fix_check.py`` and the equivalence run prove these
forms equal to the patched RTL.

**The pool.** Of the 1,007 spares but ties of release 1.3's layout, 22 carry
release 1.3's fix, 155 have a pin that a wire of another net shuts in
(``scripts/spare_fix.py --pool``, by the pool plan's access test, on release
1.3's final DEF), and 830 are free: 737 logic cells and 93 flops. The
scheduler's order logic stands between the clusters ``spare_c07`` and
``spare_c51``, which share one area 80 to 170 um west of the region registers
and 50 to 100 um east of the slot registers; ``spare_c52`` lies 150 to 200 um
west of the slot registers, ``spare_c14`` 230 um north-east of the error
register and ``spare_c06`` 250 um north-west of the slot registers. Free
spares of each kind, of the plan's:

.. list-table::
   :header-rows: 1

   * - kind
     - ``c07``
     - ``c51``
     - ``c52``
     - ``c14``
     - ``c06``
     - all 53
   * - ``nand2``
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 49 of 53
   * - ``nor2``
     - 0 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 47 of 53
   * - ``and2``
     - 1 of 1
     - 0 of 1
     - 0 of 1
     - 0 of 1
     - 1 of 1
     - 36 of 53
   * - ``or2``
     - 0 of 1
     - 0 of 1
     - 1 of 1
     - 0 of 1
     - 1 of 1
     - 34 of 53
   * - ``a21oi``
     - 1 of 1
     - 0 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 49 of 53
   * - ``o21ai``
     - 1 of 2
     - 0 of 2
     - 2 of 2
     - 2 of 2
     - 1 of 2
     - 94 of 106
   * - ``a22oi``
     - 0 of 2
     - 1 of 2
     - 1 of 2
     - 2 of 2
     - 2 of 2
     - 93 of 106
   * - ``mux2``
     - 1 of 1
     - 0 of 1
     - 0 of 1
     - 0 of 1
     - 1 of 1
     - 33 of 53
   * - ``xor2``
     - 1 of 1
     - 1 of 1
     - 0 of 1
     - 1 of 1
     - 1 of 1
     - 47 of 53
   * - ``xnor2``
     - 1 of 1
     - 0 of 1
     - 0 of 1
     - 1 of 1
     - 1 of 1
     - 44 of 53
   * - ``inv``
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 0 of 1
     - 1 of 1
     - 35 of 53
   * - ``invx4``
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 50 of 53
   * - ``buf``
     - 1 of 1
     - 0 of 1
     - 1 of 1
     - 0 of 1
     - 0 of 1
     - 41 of 53
   * - ``bufx2``
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 1 of 1
     - 0 of 1
     - 47 of 53
   * - ``dly``
     - 1 of 1
     - 0 of 1
     - 1 of 1
     - 0 of 1
     - 0 of 1
     - 38 of 53
   * - ``sdfrbp``
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 93 of 106

The region logic needs 8 gates of 8 different kinds and the two enables 2
more, which are exactly the free logic spares of ``c07`` and ``c51``
(``a22oi``, two ``nand2``, ``mux2``, ``nor2``, ``and2``, ``o21ai``, ``a21oi``
and two ``xor2``). The slot logic takes 6 gates of ``c52``, whose ``nor2``
and ``or2`` the two near clusters lack, and the slot's bit 4 the ``xnor2`` of
``c07``, fed from the buffer towards the error gates; the error takes 2 gates
of ``c14``. An ``a22oi`` or ``a21oi`` with two
inputs on one net stands in for the missing ``nor2`` kinds. No flop is used,
so the clock tree and the scan chains stay as they are.

**The plan.** 21 gates (``eco/order_fix.tsv``): 6 for the slot word's
detection and its bits, 10 for the region word, 2 for the error, and three
buffers, ``buf`` on ``_0117_``, whose driver is a ``nand3_1`` with 240 um to
go, and ``buf_2`` on each repair towards the error gates (640 and 410 um). 10
release pins move, 46 tie slots are released and none is taken. 59 nets
change pins: the 21 new nets, 7 release nets that lose a load, 18 that gain
one and 13 tie nets. With the metal fill, which the stage removes and the
finish draws again, the goal on nets rerouted is 60.

The estimate below comes from the fix's connections made on release 1.3's
final database, with parasitics estimated from the placement (no routing),
propagated clocks and the func constraints at the slow corner. Each new pin is
the fix's, and the slack is the worst setup slack of the paths through the
net. On release 1.3 the same estimate read slews 1.02 to 1.27 times lower and
setup slacks 0.16 to 0.51 ns higher than the sign-off's parasitics (Design
review, rows O1 and O2), so the sign-off's figures of the layout stand in the
record.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - new pins
     - farthest new pin, um
     - slew, ns
     - setup slack, ns
   * - ``order_error``
     - ``spare_c14_nand2_0``
     - 1
     - 258
     - 0.48
     - 3.78
   * - ``order_error_keep``
     - ``spare_c14_a21oi_0``
     - 1
     - 25
     - 0.17
     - 2.63
   * - ``order_region_ends_n``
     - ``spare_c07_mux2_0``
     - 1
     - 4
     - 0.06
     - 3.61
   * - ``order_region_first0_n``
     - ``spare_c51_nand2_0``
     - 1
     - 50
     - 0.16
     - 4.34
   * - ``order_region_first3_n``
     - ``spare_c07_nand2_0``
     - 1
     - 21
     - 0.16
     - 4.21
   * - ``order_region_found_n``
     - ``spare_c07_and2_0``
     - 1
     - 15
     - 0.06
     - 3.56
   * - ``order_region_mid``
     - ``spare_c51_nor2_0``
     - 1
     - 56
     - 0.24
     - 3.56
   * - ``order_region_repair``
     - ``spare_c07_a21oi_0``
     - 3
     - 30
     - 0.36
     - 2.63
   * - ``order_region_repair_far``
     - ``spare_c07_bufx2_0``
     - 1
     - 436
     - 0.26
     - 2.63
   * - ``order_region_set13``
     - ``spare_c07_xor2_0``
     - 2
     - 127
     - 0.41
     - 2.65
   * - ``order_region_set245``
     - ``spare_c51_xor2_0``
     - 3
     - 156
     - 0.52
     - 2.60
   * - ``order_region_wait_n``
     - ``spare_c07_o21ai_1``
     - 1
     - 34
     - 0.20
     - 2.63
   * - ``order_region_y0``
     - ``spare_c51_a22oi_1``
     - 1
     - 10
     - 0.18
     - 4.46
   * - ``order_slot_found``
     - ``spare_c07_buf_0``
     - 2
     - 198
     - 0.26
     - 3.30
   * - ``order_slot_keep13``
     - ``spare_c52_nor2_0``
     - 2
     - 190
     - 0.53
     - 3.84
   * - ``order_slot_repair``
     - ``spare_c52_inv_0``
     - 2
     - 23
     - 0.11
     - 4.20
   * - ``order_slot_repair_far``
     - ``spare_c52_bufx2_0``
     - 2
     - 639
     - 0.41
     - 3.77
   * - ``order_slot_repair_n``
     - ``spare_c52_o21ai_0``
     - 2
     - 32
     - 0.23
     - 3.77
   * - ``order_slot_set2``
     - ``spare_c52_or2_0``
     - 1
     - 179
     - 0.22
     - 3.51
   * - ``order_slot_set4``
     - ``spare_c07_xnor2_0``
     - 1
     - 149
     - 0.44
     - 3.77
   * - ``order_slot_wait``
     - ``spare_c52_a22oi_0``
     - 1
     - 29
     - 0.17
     - 3.77
   * - ``core _1364_``
     - ``u_core._1952_``
     - 2
     - 113
     - 0.20
     - 2.95
   * - ``core _1370_``
     - ``u_core._1958_``
     - 1
     - 180
     - 0.50
     - 2.95
   * - ``_0041_``
     - ``u_core.u_burst_sched._1582_``
     - 1
     - 118
     - 0.23
     - 4.08
   * - ``_0050_``
     - ``u_core.u_burst_sched._1591_``
     - 1
     - 121
     - 0.21
     - 4.00
   * - ``_0096_``
     - ``u_core.u_burst_sched._1637_``
     - 1
     - 198
     - 0.66
     - 2.60
   * - ``_0098_``
     - ``u_core.u_burst_sched._1639_``
     - 1
     - 202
     - 0.68
     - 2.75
   * - ``_0117_``
     - ``u_core.u_burst_sched._1658_``
     - 1
     - 107
     - 0.44
     - 2.60
   * - ``_0120_``
     - ``u_core.u_burst_sched._1661_``
     - 1
     - 171
     - 0.62
     - 2.57
   * - ``_0121_``
     - ``u_core.u_burst_sched._1662_``
     - 1
     - 123
     - 0.29
     - 2.88
   * - ``_0123_``
     - ``u_core.u_burst_sched._1664_``
     - 1
     - 160
     - 0.64
     - 2.57
   * - ``_0126_``
     - ``u_core.u_burst_sched._1667_``
     - 1
     - 146
     - 0.45
     - 3.03
   * - ``_0136_``
     - ``u_core.u_burst_sched._1677_``
     - 1
     - 130
     - 0.38
     - 2.60
   * - ``_0190_``
     - ``u_core.u_burst_sched._1731_``
     - 1
     - 175
     - 0.42
     - 2.95
   * - ``_0211_``
     - ``u_core.u_burst_sched._1752_``
     - 1
     - 128
     - 0.33
     - 2.57
   * - ``_0212_``
     - ``u_core.u_burst_sched._1753_``
     - 1
     - 184
     - 0.57
     - 2.58
   * - ``_0213_``
     - ``u_core.u_burst_sched._1754_``
     - 1
     - 157
     - 0.59
     - 2.98
   * - ``_0214_``
     - ``u_core.u_burst_sched._1755_``
     - 1
     - 146
     - 0.58
     - 2.57
   * - ``_0217_``
     - ``u_core.u_burst_sched._1758_``
     - 1
     - 117
     - 0.61
     - 2.57
   * - ``_0218_``
     - ``u_core.u_burst_sched._1759_``
     - 1
     - 121
     - 0.72
     - 2.96
   * - ``_0360_``
     - ``u_core.u_burst_sched._1901_``
     - 1
     - 177
     - 0.45
     - 3.51
   * - ``_1462_``
     - ``u_core.u_burst_sched._3003_``
     - 1
     - 147
     - 0.40
     - 2.65
   * - ``_1470_``
     - ``u_core.u_burst_sched._3011_``
     - 1
     - 116
     - 0.39
     - 2.60
   * - ``_1537_``
     - ``u_core.u_burst_sched._3078_``
     - 2
     - 260
     - 0.49
     - 5.71

On release 1.3's sign-off parasitics, before the fix, the paths through the
23 release nets that it joins had 2.00 to 6.86 ns of setup slack at slow
(``scripts/fix_paths.tcl`` with ``FIX_NETS``), the least through
``burst_take`` and ``_0190_`` on paths from the sample FIFO's storage under
the crossing's path delay, and 0.30 ns of hold slack at fast at the least
(``_0041_``). The estimate's worst slew is 0.72 ns on ``_0218_`` (an
``a221oi_1``) against the 1.0 ns limit, and its worst setup slack through a
fix net 2.60 ns.

**The layout.** ``flow/eco_order.tcl`` is release 1.3's stage with release
1.3's final database as its start. Its one run reconnected 31 cells, routed
the 59 nets again with 71,870 release nets held, let none go and left no
violation and no antenna, and changed no cell (record r26). The sign-off of
the layout gave +0.066 ns of setup slack at slow against +0.067 ns, no core
pin over a limit, 60 nets rerouted against the goal of 60, and +2.27 ns of
setup slack at slow and +0.52 ns of hold slack at fast on the paths through
the fix's nets. The paths through the joined release nets lost 0.34 ns at the
most (``burst_take``, +2.00 to +1.66 ns). No path within 0.2 ns of the worst
has a net beside a wire of the fix (``scripts/fix_neighbours.tcl``). The tie
net ``spare_c07_hi0`` keeps its tie cell with no load, which the structure
and layout-versus-schematic checks of the sign-off passed.

Release 2.0
-----------

Release 2.0 is placed and routed again from its own netlist in
``build/tofino_r2`` (``make r2-gds``, scripts in ``flow/r2/``). It starts from
release 1.0's floorplan and flow: the same die, core, pad ring and pad order,
south-west keep-out, power grid and scan plan (eight chains within 5% in four
stagger groups, 2.5 ns apart). The sign-off configuration
``signoff/tofino_r2.toml`` keeps release 1.4's outline, ports, pin shapes and
pin order as frozen, so that the die drops into release 1.x's package and
board. Its goals hold setup at the slow corner to release 1.4's +0.066 ns and
hold to +0.103 ns.

The stages are those of release 1.0 with the pool between global and detailed
placement and a last stage that routes the pool's tie nets:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``synth``
     - ``tools/synth.tcl``
     - synthesis of ``r2/rtl``
   * - ``2_floorplan``
     - ``flow/r2/floorplan.tcl``
     - release 1.0's floorplan, pads, macros, grid and scan swap
   * - ``3_global``
     - ``flow/r2/global.tcl``
     - global placement and the scan chains
   * - ``pool_plan``
     - ``scripts/pool_plan.py``
     - clusters of the pool on the placed design
   * - ``3_place``
     - ``flow/r2/place.tcl``, ``flow/r2/pool.tcl``
     - the pool, its routing obstructions, legalization
   * - ``4_cts``
     - ``flow/r2/clock.tcl``
     - release 1.0's tree and repair, the sample clock tap and the sample
       inputs' delay chains
   * - ``5_route``
     - ``flow/route.tcl``
     - release 1.0's routing
   * - ``5_eco``
     - ``flow/r2/eco.tcl``
     - the spare flops' clock trim and a second repair round on extracted
       wires, then the pool's tie nets
   * - ``6_final``
     - ``flow/finish.tcl``
     - release 1.0's fill and GDS merge

Changes against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change below was made after a run showed its cause (record r30).

- The core keeps release 1.0's size (2,000.16 by 1,999.62 um). Release 2.0's
  repairs and pool add 12.7% to the cells of the floorplan's netlist, where
  release 1.0's sizing allows 6%, so the final layout reads 55.50%
  utilization (record r37) against the specification's 53% within one point. In this core
  the guards and the pool alone take the cells past 54%: with every repair,
  clock and hold cell at release 1.0's figures the layout would read 54.56%
  (record r35). Three attempts at a larger core missed. A core sized by the
  measured growth (2,047.68 by 2,048.76 um, with the supply ring narrowed to
  12 um lines 10 um from the core to stay clear of the pad stripes) was tried
  twice (record r32). Its clock tree came out 0.85 ns later (3.98 against
  3.13 ns at the core's mean), so with a lead of 0.15 ns the sample inputs
  missed setup by 0.155 ns at the routing stage's check, and with 0.25 ns the
  layout read 53.31% but 0.885 ns of skew across ``clk_core`` in shift and
  capture and +0.122 ns of setup. A core one strap pitch wider (2,050.56 um),
  on which the strip column keeps its place against the TopMetal1 straps, built
  its tree 0.7 to 1.2 ns later and missed setup at the sample inputs by
  0.226 ns at best. The smallest core that passes the check (2,034.24 by
  2,033.64 um), with the straps, the observation pair and the demodulator's
  macros moved with the column so that every macro keeps its place against
  the straps, read 53.30% and passed the clock report, but its sign-off failed
  ``frozen``: the table keeps release 1.4's outline, and the command's outline
  holds the core area as well as the die (record r35). No other core can pass
  it, so the miss stands in ``signoff/pending``.
- The pool is placed after global placement, under routing obstructions, and
  its tie nets are routed last, with every other net held. Release 1.2's pool,
  added to a routed layout, had 150 spares with a pin shut in, and the first
  layout of release 2.0 had 11 while the obstructions stood on the wrong side
  of flipped cells.
- A spare flop joins the stagger group of the majority of its 64 nearest
  flops, not of the nearest one. With the nearest flop the test-mode latency of
  ``clk_core`` to the sample FIFO grew from 3.09 to 3.79 ns, the sample inputs'
  delay chains grew with it, and routing ended at -0.417 ns. With the majority
  the branch through the sample clock mux fell to 2.17 ns.
- A second repair round on extracted wires (setup margin 0.3 ns, hold 0.14 ns,
  then slew) follows the routed repair. The flow's own repair stops once setup
  is above 0.05 ns, and its hold cells broke two SRAM input slews at sign-off.
  The round took a trial layout from +0.068 to +0.163 ns setup by the flow's
  estimate, and from +0.109 to +0.224 ns at sign-off.
- The placer's target density (0.62) and placement that is not driven by timing
  stay as in release 1.0. Timing-driven placement replaced the scan enable tree
  in one trial and gave no gain in another.
- In the test modes the sample domain takes ``clk_core`` through group 0's
  tree and the sample clock mux. The clock stage moves the mux up group 0's
  tree, to a node of the same polarity, so that the capture flops lead the
  core's mean arrival by 0.15 ns at slow, and then trims or grows each sample
  input's delay chain to a test-mode hold of 0.15 ns on estimated wires. The
  inputs' chains must cover the tree's latency at fast and cost about 3.2 times
  as much in functional setup at slow, and the first whole sign-off missed both
  goals at the sample inputs (+0.056 ns setup, +0.089 ns hold, record r31).
  A lead of 0.25 ns closed them but took group 0 to 0.642 ns of skew in shift
  and capture.
- The eco stage takes clock buffers out of branches that feed spare flops
  alone, the one nearest the flop first, until each spare flop arrives no later
  than its group's latest design flop on the extracted wires. Clusters that lie
  400 um or more from every other flop get long branches that the router draws
  round the macros, and their flops came up to 0.18 ns after the group's design
  flops (spare_c14 at 3.53 ns, record r31). On the layout of record r37 five
  buffers go, and the clock report reads 0.492 ns of skew in every mode
  at slow.
- The eco stage reads each reset pin's worst hold path of any path group at
  the fast corner in the test view, and puts one more delay cell behind the pad
  of a pin below the hold margin plus 0.06 ns, legalized with every other cell
  held firm and routed with every other net held. In the test modes a reset
  pin reaches a ``clear_sync``'s first stage as data, in the ``clk_core``
  group, while the clock stage's delay chains follow ``port_hold_slack``,
  which reads only the first group, the asynchronous one. The first sign-off
  of record r37 read 0.087 ns from ``rst_smp_n`` there, 0.057 ns below the
  flow's estimate, against the goal of 0.103 ns. ``rst_smp_n`` got one
  ``dlygate4sd1_1``, and the estimate rose from 0.144 to 0.224 ns.
- ``scripts/pool_plan.py`` counts every row when it measures reach, since a
  repair cell under a macro's edge lay 255.3 um from its cluster when only every
  fourth row was sampled.

With release 2.0's netlist the empty seam in the west half holds the
demodulator's paths from its stage registers to the column registers, which
were the worst before the second repair round. The framer no longer holds the
worst slack: its worst endpoint (``read_index[5]``) has +0.618 ns by the flow's
estimate.

Spare pool
~~~~~~~~~~

The pool follows release 1.2's rules: 1% to 2% of the placed cells, ties
included, a cluster within 250 um (Manhattan) of every placed cell, the mix of
release 1.2 (section Spare cells), outputs open, ``spare_`` names, and
``dont_touch`` on the cells and their tie nets. ``scripts/pool_plan.py`` covers
the globally placed design with clusters and adds one where the state
registers need spare flops. The cells of a cluster stand four sites apart.

Every input pin of every logic spare stays reachable. 7,958 routing
obstructions (record r37) on Metal1 and Metal2 cover every pool pin that is not on a design
net through legalization, the clock tree, routing and repair. The eco stage
takes them away and routes the tie nets from Metal3, so their Metal1 and Metal2
shapes are only the via stacks on their own pins, and a tie net left with a
violation is routed again alone. ``make r2-spare-check``
(``scripts/pool_check.py``) checks size, mix, reach, the spare flops near the
state registers, ties, the clock and reset of the spare flops and the access
to every pin. ``make r2-spare-faults`` runs the access test on release 1.2's
pool, where it must fail (150 spares with a pin shut in).

A metal fix uses a spare flop of release 2.0 without a base-layer change. The
spare flops are sinks of the stagger groups' clock trees, reached without
inversion and balanced with the design, and their reset pins are on the
core's synchronized reset, while D, SCD and SCE are tied low and the flops stay
off the scan chains. A fix connects only D and Q, and the clock tree of a
later metal-only release needs no exception in its frozen table. The count of
flops by cluster follows from what a metal-only time-out of the framer (design
review row U5) would have needed: a 12-bit counter, its flag and the error
register, 14 flops within 250 um of the framer's state register, and as many
for a check in the scheduler. The clusters within reach of each hold 14 spare
flops together (the plan's log names them), and every other cluster holds 2, as
in release 1.2.
