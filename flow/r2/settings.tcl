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
