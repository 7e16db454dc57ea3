create_clock -name clk_core -period 20.0 [get_ports clk_core]

# shift: the core clock drives every domain through the test clock muxes and every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the stagger group gates open one group a core edge. they are timed as gates on clk_core with no clock of
# their own, so every group is checked at every edge, which is no looser than the staggered edges

source [file join [file dirname [info script]] tofino_common.sdc]
source [file join [file dirname [info script]] tofino_test.sdc]
