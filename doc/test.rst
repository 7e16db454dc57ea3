Test
====

TOFINO-CPD has full scan. Every flop but the two of the shift phase counter is
a scan flop on one of eight chains, and each chain lies inside one of four
stagger groups, two chains to a group. In shift the tester drives
``clk_core`` at 50 MHz, and the test controller lets one group take each pad
edge in turn, so that only a quarter of the flops switch at any edge. In
capture all groups take the same edge.

Scan chains
-----------

The layout flow swaps each flop for its scan twin after the floorplan (for
example ``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``) and connects all
scan enables to the core side of the ``scan_en`` pad. Only the shift phase
counter (``u_test_ctrl.shift_phase``) stays a plain flop. After a first global
placement the flow stitches the chains by location, each chain inside its
group. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and chains 2g and
2g + 1 belong to group g. The chain description that comes with the netlist
lists the flops of each chain in shift order.

The chains are balanced within 5%, so the longest holds at most 1.05 times the
flops of the shortest, and each group holds a quarter of the flops. Groups are
assigned by unit clock from one table at the top of ``tofino_core``, balanced
from the flop counts of the synthesis (runs, record r03):

.. list-table:: Stagger groups
   :header-rows: 1

   * - group
     - clock
     - units
     - flops
   * - 0
     - ``clk_group0``
     - sample domain (through ``u_mux_sample`` in test mode), sample FIFO read
       side, ``ctrl_regs``, ``tone_corr`` with the phase estimate,
       ``out_framer``, ``test_ctrl``, demodulator column register 0
     - 2,132
   * - 1
     - ``clk_group1``
     - ``bcjr_demod``, ``burst_sched``
     - 2,201
   * - 2
     - ``clk_group2``
     - control of ``ldpc_dec``, lanes 0 to 7, demodulator column register 1
     - 2,155
   * - 3
     - ``clk_group3``
     - ``pkt_parser``, lanes 8 to 15, demodulator column registers 2 and 3,
       output domain (through ``u_mux_output`` in test mode)
     - 2,162

Each decoder lane has its own clock (``clk_lane[i]``) and each of the
demodulator's four column registers too (``clk_column[k]``), so that they can
move between groups. The balance is rechecked after each synthesis
(``scripts/scan_groups.py``), and the floorplan check fails a placed design
whose chains differ by more than 5%, whose chain leaves its group, or whose
scan flop is on no chain. With the table above the eight chains hold 1,066 to
1,101 flops, 3.3% apart.

Test control
------------

``test_mode`` and ``scan_en`` set the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - group gates
     - sample and output domains
     - reset pins
     - constraints
   * - functional
     - 0
     - 0
     - all open
     - ``clk_smp``, ``clk_out``
     - through the reset synchronizers
     - ``tofino_func.sdc``
   * - shift
     - 1
     - 1
     - one open at each pad edge
     - group 0, group 3
     - straight to the flops
     - ``tofino_shift.sdc``
   * - capture
     - 1
     - 0, timed as an input
     - all open
     - group 0, group 3
     - straight to the flops
     - ``tofino_capture.sdc``

In test mode the clock muxes ``u_mux_sample`` and ``u_mux_output`` clock the
sample domain from group 0 and the output domain from group 3, and each
``reset_sync`` passes its reset pin straight through. The pins therefore reset
the flops directly, and the synchronizer flops are ordinary chain flops whose
outputs nothing uses in test mode. The functional clock gates have
``scan_en`` as their test enable, so they are open through the whole shift and
follow their functional enables in capture.

The shift phase counter is two flops of ``u_test_ctrl`` on the ungated
``clk_core``. It is cleared while ``scan_en`` is low (and by ``rst_core_n``)
and counts pad edges while ``scan_en`` is high. Gate g is open while
``scan_en`` is low or the count equals g. The counter stays off the chains,
because a shift through it would change the order of the groups in the middle
of a load. A fault in it shows as wrong data on the chains.

Shift
-----

Number the pad edges from the last edge at which ``scan_en`` is low, which is
edge 0. The counter is 0 there, so edge 1 clocks group 0, edge 2 group 1,
edge 3 group 2, edge 4 group 3, edge 5 group 0 again, and so on. Edge k clocks
group (k - 1) mod 4, and a chain in group g shifts at edges 4j + g + 1 for
j = 0, 1, 2 and so on.

Each chain therefore shifts at 12.5 MHz from the 50 MHz pad clock, and
successive groups shift one pad period (20 ns) apart. The separation comes from
the pad clock, not from delays, so it is the same at every corner. At any flop
it is reduced only by the difference between group insertion delays, which the
0.6 ns skew budget bounds (Physical design, section Clocks). A chain never
leaves its group, so no shift path runs between groups, and the short hops
along a chain get hold buffers from the layout where they need them.

Capture
-------

While ``scan_en`` is low all four gates are open, and each pad edge clocks all
groups. The four group trees are balanced as one clock, so capture edges are
aligned within the 0.6 ns skew budget. Capture may last one pad edge or
several.

Tester protocol
---------------

The protocol assumes chains of length L (the longest chain, shorter chains
taking leading filler bits) and a chain c in group g = c / 2 (integer part).

1. Power the chip and drive ``clk_core`` at 50 MHz (20 ns, rising edges
   active). ``clk_smp`` and ``clk_out`` are not used in test mode.
2. Set ``test_mode`` high and keep it high for the whole test. Hold
   ``scan_en`` low for at least one pad edge, which clears the shift phase
   counter.
3. Hold the three reset pins high during shift, because in test mode
   they clear the flops directly. A pattern may drive them in capture.
4. Load: raise ``scan_en`` 0 to 8 ns after a pad edge (edge 0), and give 4L
   pad edges. Bit j of chain c, counted from the first bit shifted in, must be
   stable at ``scan_in[c]`` from 8 ns after edge 4j + g until edge 4j + g + 1.
   The first bit shifted in ends next to ``scan_out[c]``.
5. Lower ``scan_en`` 0 to 8 ns after edge 4L, the last shift edge of group 3.
6. Capture: apply the pattern's inputs 0 to 8 ns after a pad edge, and give
   one or more pad edges with ``scan_en`` low. Outputs are valid from 12 ns
   after the edge that launched them until the next edge.
7. Unload and load the next pattern: raise ``scan_en`` 0 to 8 ns after the
   last capture edge, which is edge 0 of the next load, and repeat from step 4.
   Bit 0 of the unload of chain c is the captured value of its last flop. It
   is valid at ``scan_out[c]`` from 12 ns after the capture edge until edge
   g + 1. Bit j + 1 is valid from 12 ns after edge 4j + g + 1 until edge
   4j + g + 5.

A tester that changes each ``scan_in`` pin 0 to 8 ns after each shift edge of
its chain (bit 0 together with ``scan_en``), and strobes each ``scan_out`` pin
15 ns after each shift edge of its chain (bit 0 after the capture edge), meets
these windows. They follow from the constraints of both test modes, which give
the scan, test and reset pins, and in test mode the functional pins too, 8 ns
of input and output delay against ``clk_core`` at 20 ns.

A load of chains of length L takes 4L pad cycles, 80 L ns at 50 MHz, where an
unstaggered shift would take L. A pattern with one capture edge takes 4L + 1
cycles, and P patterns with the final unload take

.. code-block:: text

   T = ( P x (4L + 1) + 4L ) x 20 ns

With the longest chain of 1,101 flops (8,650 scan flops, record r03), a load
takes 4,404 pad cycles (88.1 us) and each pattern 4,405 cycles.

Stagger by delay
----------------

A stagger built from delay cells inside one pad cycle was considered and not
used (Design review, row R10). Four gaps of at least 2.5 ns at the fast corner,
with 0.6 ns of spread, need about 3.1 ns each. The same delay cells are 2.24
times slower at the slow corner, and 2.48 times with the derates, so group 3
would land 3 x 3.1 x 2.48 = 23 ns after group 0, past the next cycle's group 0
edge at 20 ns. Using both pad edges with one delay closes only with less than
0.37 ns of spread between groups and an exact 50% duty cycle, which the 0.6 ns
skew budget and the different rise and fall delays of the input pads do not
allow. The pad clock stays at the specification's 50 MHz, and each chain
shifts at a quarter of it.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - covers
   * - floorplan check on the placed design
     - chain lengths within 5%, two chains a group, no chain across groups,
       every scan flop on a chain
   * - shift simulation through all eight chains on the final netlist
     - stitching, chain order, group order and the shift phase counter
   * - stagger measurement at the slow and fast corners
     - 2.5 ns between successive groups' edges at every flop
   * - bench run ``shift`` (random ``scan_in`` for 4,000 pad cycles at 20 ns)
     - activity of the shift workload for power and IR drop
