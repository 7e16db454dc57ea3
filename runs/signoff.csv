name,figure,value
tofino,bench_cycles_per_burst,1540
tofino,cell_area_um2,1.12005e+06
tofino,core_area_um2,3.99956e+06
tofino,die_area_um2,7.84e+06
tofino,excepted_endpoints,675
tofino,exceptions,17
tofino,hold_slack_ns,-2.70595
tofino,max_delays_ns,28.51
tofino,period_ns,8.51
tofino,power_mw,86.9619
tofino,setup_slack_ns,0.110541
tofino,synth_cells,57403
tofino,timed_endpoints,68112
tofino,wire_length_um,4.39864e+06
