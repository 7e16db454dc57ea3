r04: first routed chip and the first whole sign-off
===================================================

The chip went from the placed database of r03 through the clock tree, routing
and the GDS merge with seal ring and fill, and the whole sign-off ran on it
(``signoff run signoff/tofino.toml``, 8 cores, 64 minutes, most of them in
DRC with the extra rules). The layout stages reported no router DRC marker, no
antenna violation, setup met at the slow corner (0.32 ns) and hold met at the
fast corner (0.10 ns) in the functional constraints. Sign-off passed 24 checks
and failed 6:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
   FAIL  slack        50 of 63 items passed
   FAIL  routing      4 of 6 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  drc          3 of 18 items passed
   ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - -0.066 ns (1 of 18,231 endpoints)
   * - hold slack, func, fast
     - +0.079 ns
   * - hold and removal, shift and capture, slow
     - -2.47 ns
   * - power, workload
     - 84.2 mW
   * - static IR drop, workload
     - 0.52% (6.3 mV)
   * - clock latency and skew, core
     - 2.83 ns and 0.36 ns
   * - placed cells
     - 71,136
   * - mutants caught, all and control
     - 90% and 80%
   * - line and branch coverage
     - 98.0% and 97.2%

Causes, as read from the reports:

- Test-mode hold and removal. In shift and capture the reset pins, ``scan_en``
  and the sample inputs are timed against ``clk_core`` at the pin with a
  minimum input delay of zero, while the core clock reaches the flip-flops
  2.8 ns after its pin at the slow corner. The flow repaired hold only under
  the functional constraints, so these inputs got no delay.
- Slew. The bond pads' board-side pins (``IO_BOND_*/pad``) carry the 10 pF
  board load and are not among the pad pins listed as facing the board.
- Routing. Every signal port was made on the bond pad's TopMetal2 shape, which
  breaks the Metal5 limit for signals and gives the router's checker a port
  with several pins (DRT-0302).
- DRC. All failing rules are fill rules (Metal1 and Metal2 fill shapes under
  1 um wide, fill coverage under 25% in some 800 um windows, fill near the
  seal ring).
- rtl. The layout was built before the last RTL change of the demodulator's
  pipeline, so 962 registers differ.
- record. No row of figures has been recorded yet.

Not run: the project's own checks on the routed layout (clock report,
TopMetal2 spacing, shift simulation on the final netlist, four-state check),
and the shift-workload configuration.
