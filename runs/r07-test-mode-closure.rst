r07: test-mode hold, tie and scan enable slew, clock skew and scan_out
======================================================================

The third whole run (r06) left four classes open apart from fill: hold of
``scan_in[7]`` in shift and capture, slew on a tie net and on ``scan_en``
branches, 0.73 ns of ``clk_core`` skew in the project's clock report, and an
unknown ``scan_out[7]`` after reset in the four-state run of the netlist. This
round changed only the layout flow and the clock report, and was judged on the
ECO database with sign-off's slack and electrical checks alone (runs trial1
to trial5, ``signoff run ... --only slack,electrical`` on a copy of the
configuration that names ``5_eco.def``).

Hold of the scan inputs. The scan input pads had no delay chain, unlike the
27 other tester inputs, and chain 7 now starts on an output-domain flop whose
clock arrives at the full insertion delay. The scan inputs joined the tester
ports whose chains grow behind the pad until both corners meet the hold
margin, and the chains now grow again in the ECO stage on extracted wires,
so that a reordered chain cannot bring the miss back. Hold of the test modes
inside the core is repaired after the tree and in the ECO stage too, with the
tester ports left to their chains, because a hold cell on a sample input took
0.45 ns of its functional setup slack in the first try.

Tie and scan enable. Synthesis had put a buffer behind a tie cell that held
the four group gates' test enables and a far flop, so the per-load tie cells
of the floorplan stage stopped at that buffer. Such buffers (134) are taken
out before the tie cells are split. ``scan_en`` now drives a planned tree of
1,243 buffers in five levels, eight loads each, from a root beside its pad.
The first version named each buffer and its net alike, and sign-off's timer
read the SPEF node ``scan_enable_0_506:88`` of such a net as a pin of the
instance of that name (``STA-1652``, over 1,000 times). The tree then ran
without wire, and capture hold failed by 0.14 ns at slow on 1,045 SCE pins.
Cells and nets now have different names.

Parasitics. The ECO stage extracted in the session and timed couplings its
own way, while sign-off writes one SPEF, scales its capacitance by 1.12 at
the slow corner and 0.88 at the fast one, and counts couplings as ground. The
ECO stage now reads its wires the same way, and so does the clock report.
The 0.73 ns skew of r06 came from the report's in-session extraction, which
read the clock paths 0.3 to 0.7 ns faster than sign-off does at slow and left the shift
phase counter, on a short local branch, looking late. Read as sign-off reads
it, ``clk_core`` skew is 0.398 ns at slow and 0.146 ns at fast in every mode.

scan_out. Each ``scan_out`` now leaves the core through an and2 on
``test_mode``, so it is low in functional mode, and a chain of lane flops
alone takes its sibling's nearest reset flop to end on, so that the first
unload bit after a reset is known in test mode too.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (whole run)
     - this round (trial5, ECO database)
   * - setup slack, func, slow
     - +0.111 ns
     - +0.204 ns
   * - worst hold, all modes and corners
     - -2.706 ns (``scan_in[7]``, shift and capture)
     - +0.088 ns
   * - slack items failing
     - 3 of 63
     - 0 of 63
   * - electrical items failing
     - 9 of 28 (bond pads, tie net, ``scan_en``)
     - 9 of 28 (bond pads only)
   * - ``clk_core`` skew, clock report, slow
     - 0.733 ns (in-session wires)
     - 0.398 ns (sign-off's wires)
   * - four-state run of the netlist
     - fails on ``scan_out[7]``
     - passes
   * - scan shift, eight chains
     - passes
     - passes

.. code-block:: text

   PASS  slack        63 of 63 items passed, 147 s
   figures: period_ns=8.51 setup_slack_ns=0.20385 hold_slack_ns=0.087991
   fail slew/func/slow_1p08V_125C: 18 pins over; worst IO_BOND_u_pad_scan_out_0/pad 2.812 ns (at most 1)

The bond pad pins stay open as a fault of the sign-off command, because it
refuses them under ``[[timing.macro_pin]]`` (run bondtry: ``IO_BOND_u_pad_out_data_*/pad
matches no macro or pad pin``). The electrical and slack figures above are
from the ECO database without metal fill; the whole run on the filled layout
follows in the next record.
