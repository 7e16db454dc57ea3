# tester ports on clk_core
set tester_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_sop out_ready test_mode scan_en scan_in[*]}]
set_input_delay -clock clk_core -max 8.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set tester_outputs [get_ports {out_data[*] out_valid out_sop scan_out[*]}]
set_output_delay -clock clk_core -max 8.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# reset pins
# test mode bypasses the reset synchronizers, so the reset pins are timed as tester inputs to every flop
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_out_n}]
set_input_delay -clock clk_core -max 8.0 $reset_inputs
set_input_delay -clock clk_core -min 0.0 $reset_inputs
