name,figure,value
tofino,bench_cycles_per_burst,1540
tofino,cell_area_um2,1.12083e+06
tofino,core_area_um2,3.99956e+06
tofino,die_area_um2,7.84e+06
tofino,excepted_endpoints,666
tofino,exceptions,16
tofino,hold_slack_ns,0.10268
tofino,max_delays_ns,28.51
tofino,period_ns,8.51
tofino,power_mw,81.4039
tofino,setup_slack_ns,0.22913
tofino,synth_cells,57403
tofino,timed_endpoints,68103
tofino,wire_length_um,4.33731e+06
