# core of release 1.0 (floorplan log of run r09)
set release_core_side 2000.17

# repair margins on the extracted wires, above the sign-off goals of 0.066 ns setup and 0.103 ns hold
set release_setup_margin 0.3
set release_hold_margin 0.14

# spare pool
set spare_prefix spare_
set spare_obstruction_layers {Metal1 Metal2}
set core_reset_driver {u_core.u_test_ctrl.u_sync_core.u_bypass}
set pool_min_layer Metal3

# sample domain tap
# The lead is taken on the core's mean clock arrival in the test modes at the slow corner. The sample
# FIFO's storage then leads the rest of group 0, whose latest flops came up to 0.39 ns after that mean
# (run r31), and a lead of 0.25 ns took the group to 0.642 ns of skew against the clock report's 0.6 ns.
set sample_mux_instance u_core.u_test_ctrl.u_mux_sample.u_cell
set sample_mux_core_pin A1
set sample_capture_pattern {u_core.u_smp_capture.*}
set sample_clock_lead 0.15

# sample chain balance
# The target applies to estimated wires at the end of the clock tree stage. On release 2.0's layouts,
# sign-off read the hold of the sample inputs within 0.06 ns of this estimate.
set sample_chain_ports {smp_*}
set sample_hold_target 0.15

# tester reset ports
# the gap between the flow's extracted estimate and sign-off on a reset pin's path into a clear_sync at
# the fast corner in the test modes, 0.057 ns from rst_smp_n in run r37
set port_hold_gap 0.06
