create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_smp -period 10.0 [get_ports clk_smp]
create_clock -name clk_out -period 20.0 [get_ports clk_out]

# functional mode: the test clock muxes pass the pad clocks and no flop shifts
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tofino_common.sdc]

# sample port on clk_smp
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_sop}]
set_input_delay -clock clk_smp -max 4.5 $sample_inputs
set_input_delay -clock clk_smp -min 1.0 $sample_inputs

# output port on clk_out
set byte_outputs [get_ports {out_data[*] out_valid out_sop}]
set_output_delay -clock clk_out -max 8.0 $byte_outputs
set_output_delay -clock clk_out -min 0.0 $byte_outputs
set_input_delay -clock clk_out -max 9.0 [get_ports out_ready]
set_input_delay -clock clk_out -min 2.0 [get_ports out_ready]

# test pins on clk_core
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock clk_core -max 8.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs
set_output_delay -clock clk_core -max 8.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# scan_in carries data only in the test modes, so here it is bounded by the tester's 20 ns period
# scan_out takes no bound, because its gate holds it low outside test mode
set_max_delay 20.0 -from [get_ports {scan_in[*]}]

# reset pins
# each reset pin is asynchronous here and reaches only its reset synchronizers, so it has a bound and no input delay
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_out_n}]
set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# sample fifo crossings
# the gray pointers and the words that they cover must reach the other side within one core period
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# output fifo crossings
# the gray pointers and the words that they cover must reach the other side within one core period
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]
