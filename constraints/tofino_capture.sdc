create_clock -name clk_core -period 20.0 [get_ports clk_core]

# capture: the core clock drives every domain through the test clock muxes, and scan_en is timed as an input
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tofino_common.sdc]
source [file join [file dirname [info script]] tofino_test.sdc]
