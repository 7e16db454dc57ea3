r05: tie cells, band congestion and the routed flow
===================================================

Three changes came out of reading the placement and the global route of r04's
layout.

Tie cells. The placement gave every tied pin its own tie cell, most of them
holding the reset pins of flip-flops without a reset. With the tie separation
at zero the placement's repair merges tie cells within the fanout limit of 8:

.. list-table::
   :header-rows: 1

   * - 
     - placed instances
     - tie cells
   * - one tie cell a pin
     - 73,019
     - 9,927
   * - merged within fanout 8
     - 66,894
     - about 3,800

About 2,700 SRAM tie-offs keep a cell each.

Band congestion. With the Metal2 adjustment at 0.65, the global route ran
169 tracks over the adjusted capacity, most of it on Metal2 at the west mouths
of the posterior channels, where the posterior read buses fan out to the
lanes, the demodulator and the framer. A density blockage there and a lower
placement density both made it worse. A Metal2 adjustment of 0.4 brought it to
3 to 10 tracks, with none in the strip channels; the router then had free
tracks on every edge and finished with no DRC marker.

Fences. The sample capture registers and FIFO write side are fenced in a
360 x 320 um region beside the ``clk_smp`` pad (a first, tighter fence
congested under the observation macro), and the serializer beside the output
pads, so the two port clock trees stay local.

.. list-table:: Stages on the netlist of r03 (functional constraints, flow estimates)
   :header-rows: 1

   * - stage
     - instances
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - placement
     - 66,894
     - -0.109 (ideal clocks)
     - not run
   * - clock tree
     - 70,272
     - +0.193 / +4.391
     - +0.102 / +0.101
   * - routed and ECO
     - 71,477
     - +0.406 / +4.237
     - +0.217 / +0.100

The clock report passed in every mode at both corners: worst skew 0.479 ns
for ``clk_core`` at the slow corner, 0.36 ns within a group, successive
groups' shift edges at least 19.46 ns apart, worst clock slew 0.192 ns. The
TopMetal2 spacing check found no fault among 221 wide lines of the final GDS.
The kit's density deck passed on the GDS of 03:47 (Activ 36.6%, GatPoly 16.6%,
Metal1 40.5%, Metal2 38.5%), with the weakest 800 um Metal2 window at the
25.0% limit.

Not checked: test-mode hold on the tester inputs (still failing, see r04),
and density on the later GDS.
