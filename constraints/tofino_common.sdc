# clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
