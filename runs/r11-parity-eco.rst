r11: parity ECO on the release 1.0 database
===========================================

The parity flag of release 1.1 (Parity flag ECO) was built as a functional
ECO on the final database of release 1.0. The patched RTL
(``eco/parity.patch``) was synthesized by the release's own script,
``scripts/eco_patch.py`` compared that netlist with the release's final
netlist, and ``flow/eco_parity.tcl`` applied the patch to the release
database, with ``make parity-gds`` at 8 threads. The release 1.0 stages were
rebuilt on the way and gave the netlist and routed database of release 1.0
byte for byte (sha256 of ``synth.v`` 06496af7..., of ``5_eco.def`` ee07ff84...,
of ``6_final.def`` a597a3bd...).

Patch
-----

Synthesis of the patched RTL gave 58,718 cells against 57,439 (the framer
2,811 cells and 562 flops against 2,279 and 536). The comparison by random
simulation found 107 registers, macro pins and pad pins whose next value
differs, the framer's and the address and enable pins of the four posterior
macros, and rebuilt their fan-in down to release nets of the same function:

.. code-block:: text

   endpoints changed 107, cells added 537, registers added 36, new nets 573, reconnects 35, cells removed 88, registers removed 0
   self-check passed on 21118 endpoints with 8192 fresh patterns
   time 16.3 s (reading 7.5 s, signatures and patch 6.6 s)

The equivalence checker proved the patched netlist of the first form of the
patch equal to the patched RTL before any layout (EQUIVALENT, exit 0). The
proof of the final layout's netlist runs in ``make signoff``.

The function checks of the release 1.1 configuration on the patched copy
(``signoff run signoff/tofino_parity.toml --only lock,design,bench,coverage,mutants``)
passed: bench 17 of 17 items, 1,538 cycles a burst, coverage 98.0% of lines
and 97.2% of branches, mutants 27 of 30 and 17 of 20, with the six survivors
of release 1.0 (Test, section Release 1.1).

Layout
------

The stage keeps every release cell FIRM and dont_touch, and every release net
outside the ECO dont_touch, for the whole stage. The 36 new flops became scan
flops on chains 0 and 1 of group 0, which grew from 1,066 to 1,084 flops each
(all eight chains 1,077 to 1,101, 2.2% apart). Five new clock leaf buffers on
group 0's branch ``clknet_28_2__f_u_core__0912_`` and six scan enable leaf
buffers serve them, since the leaves near the framer drive eight pins each
already. The new cells were placed by a global placement of their own around
the FIRM release cells, legalized 108.7 um at most from there, and routed.
Repair on extracted wires took one round.

.. code-block:: text

   cells added 620, removed 88, resized 0, moved 0 (0 of them neither new nor resized)
   nets rerouted 932
   5_eco_parity_before slow: setup 0.175 ns worst, 0.000 ns total; hold 0.262 ns worst, 0.000 ns total
   5_eco_parity_before fast: setup 2.695 ns worst, 0.000 ns total; hold 0.104 ns worst, 0.000 ns total
   5_eco_parity slow: setup 0.158 ns worst, 0.000 ns total; hold 0.263 ns worst, 0.000 ns total
   5_eco_parity fast: setup 2.695 ns worst, 0.000 ns total; hold 0.090 ns worst, 0.000 ns total
   layout against the patched netlist: 0 endpoints differ, 0 have no counterpart, 21118 compared on 8192 patterns

The 620 added cells are the patch's 573, the 11 leaf buffers and 36 buffers
of the repair of slew and fanout (22 slew and 10 fanout misses on the new
nets). The stage's slacks are those of the flow's extraction, read as the
sign-off reads it. Setup after routing and before repair was -1.389 ns at
slow, on the new logic.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - cells added
     - release cells moved
     - setup at slow after repair
     - cause and change
   * - first form of the RTL, new cells at the mean of their pins
     - 1,021
     - 33
     - -0.347 ns
     - Each returning read found its table entry by subtracting from the read
       count, seven ripple stages ahead of the rotation. The shift and row end
       now travel with the read through the read pipeline (10 more flops).
       Cells next to new ones moved by a site in legalization and repair, so
       release cells are now FIRM for the whole stage.
   * - pipelined RTL, new cells at the mean of their pins
     - 651
     - 0
     - +0.064 ns
     - Chains of new cells piled onto one another (setup -2.24 ns after
       routing) and repair added 66 buffers. A global placement of the new
       cells alone now spreads them first.
   * - with that placement
     - 627
     - 0
     - +0.162 ns
     - Repair also buffered three release nets out of SRAM 5 of the check
       store, which the ECO does not touch but whose extraction changed with
       the router's new neighbours. Release nets outside the ECO are now
       dont_touch for repair.
   * - with release nets held
     - 620
     - 0
     - +0.162 ns
     - The sign-off's crossings check found the words of the sample FIFO
       unqualified. The splice of new flops into the chains had moved the
       input of ``load_slew17589``, a release buffer that carries
       ``u_sample_fifo.empty`` to the burst scheduler as well as to the next
       flop's scan input, onto a new flop's output. A link through a repeater
       now stays at the scan pin unless the repeater drives that pin alone,
       and the stage ends with ``scripts/eco_patch.py --expect-equal`` on the
       layout's netlist, which reported 232 endpoints different on that
       layout.
   * - final
     - 620
     - 0
     - +0.158 ns
     - the layout's netlist equals the patched synthesis on 8,192 patterns

Two other changes were tried and dropped, both at 624 to 626 cells: leaving
synthesis's buffers out of the patch (the layout then added 26 fanout
buffers of its own) and upsizing new gates on long nets before routing. A
leaf reach of 150 or 300 um for the clock and scan enable took two or three
fewer leaf buffers, but hold at fast fell to 0.051 ns, so the reach stays at
60 um.

The goals of the release 1.1 configuration on the ECO's size were set before
the first layout from the first form of the patch, whose count of 542 gates
left out its 26 registers. They were kept at 620 cells added, 90 removed, no
release cell moved or resized and 1,000 nets rerouted, and were not widened
after any layout. The final stage meets them with no margin on cells added.

Not run here: the whole sign-off of the ECO layout and the project's checks
on it, which run r12 records.
