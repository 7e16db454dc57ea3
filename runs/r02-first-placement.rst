r02: first placement and the decoder channels
=============================================

The first floorplan and placement ran on the synthesized netlist of r01 with
scan flip-flops swapped in (7,785 of them), the core sized from the netlist to
1,923 um for 53% utilization (53.34% measured by the floorplan check) and the
ten decoder strips in five facing pairs against the east edge.

The global-route estimate after placement showed the strip channels filled
with logic and congested at their west mouths. Widening the channels alone did
not help, and partial blockages broke the legalizer (cells moved up to
864 um). Soft blockages over the channels kept the placer out and left the
channels to the buses:

.. list-table::
   :header-rows: 1

   * - channels
     - congested gcells
     - worst setup slack
   * - 140 um, cells allowed
     - 2,652 to 3,751
     - -0.64 to -1.58 ns
   * - posterior channels 200 um, cells allowed
     - 2,571
     - -3.79 ns
   * - posterior channels soft-blocked
     - 468
     - -0.49 ns
   * - all channels soft-blocked, 140 um (kept)
     - 103 to 142
     - -0.30 to -0.66 ns

The worst setup path at the slow corner, with ideal clocks, ran from the
demodulator's column job counter through its request logic and the posterior
arbiter to the posterior macro's write enable, about 30 gate levels. The
demodulator's posterior port was then registered (every request output from a
flip-flop, a refused request held), which took the unit's worst path to the
macro pins from 5.59 ns to 2.62 ns in its own synthesis.

The placement also showed about 9,200 tie cells, one for every tied pin, most
of them holding the reset pins of flip-flops without a reset. Merging them is
the next layout change.

Not checked: routing, the clock tree and hold.
