r03: synthesis with the carrier phase estimate, and the stagger groups
======================================================================

The carrier phase estimate and rotation were added to the RTL and the chip was
synthesized again at the slow corner (``make synth``). The count rose from
48,821 to 57,548 cells and from 7,922 to 8,652 flip-flops. The estimator
doubled the correlator (4,039 to 9,143 cells) and the rotation added about
4,000 cells to the demodulator.

The group balance check (``scripts/scan_groups.py`` on the synthesized
netlist) failed on the first group table, because the correlator had grown:

.. code-block:: text

   0      u_core.u_test_ctrl.u_gate_group0.u_cell         2671  30.9%  1335 1336
   1      u_core.u_test_ctrl.u_gate_group1.u_cell         2201  25.4%  1100 1101
   2      u_core.u_test_ctrl.u_gate_group2.u_cell         1928  22.3%  964 964
   3      u_core.u_test_ctrl.u_gate_group3.u_cell         1850  21.4%  925 925
   FAIL chains would run from 925 to 1336 flops, 44.4 % apart, over the 5 % limit

The parser moved to group 3, decoder lane 0 to group 2, and demodulator column
registers 1, 2 and 3 to groups 2, 3 and 3. The same synthesis then gave:

.. code-block:: text

   0      u_core.u_test_ctrl.u_gate_group0.u_cell         2132  24.6%  1066 1066
   1      u_core.u_test_ctrl.u_gate_group1.u_cell         2201  25.4%  1100 1101
   2      u_core.u_test_ctrl.u_gate_group2.u_cell         2155  24.9%  1077 1078
   3      u_core.u_test_ctrl.u_gate_group3.u_cell         2162  25.0%  1081 1081
   chains would run from 1066 to 1101 flops, 3.3 % apart

All eleven bench runs passed on this RTL (``make bench``, 25 s), with
``FIGURE cycles_per_burst`` 1,540 in the workload run.

Not checked in this run: timing after placement, which the next layout run
measures.
