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
tofino-order,bench_cycles_per_burst,1538
tofino-order,cell_area_um2,1.14674e+06
tofino-order,core_area_um2,3.99956e+06
tofino-order,die_area_um2,7.84e+06
tofino-order,excepted_endpoints,668
tofino-order,exceptions,16
tofino-order,hold_slack_ns,0.102935
tofino-order,max_delays_ns,28.51
tofino-order,period_ns,8.51
tofino-order,power_mw,81.9454
tofino-order,setup_slack_ns,0.065917
tofino-order,synth_cells,58439
tofino-order,timed_endpoints,68463
tofino-order,wire_length_um,4.40395e+06
tofino-parity,bench_cycles_per_burst,1538
tofino-parity,cell_area_um2,1.1277e+06
tofino-parity,core_area_um2,3.99956e+06
tofino-parity,die_area_um2,7.84e+06
tofino-parity,excepted_endpoints,666
tofino-parity,exceptions,16
tofino-parity,hold_slack_ns,0.10268
tofino-parity,max_delays_ns,28.51
tofino-parity,period_ns,8.51
tofino-parity,power_mw,81.9183
tofino-parity,setup_slack_ns,0.128648
tofino-parity,synth_cells,58539
tofino-parity,timed_endpoints,68463
tofino-parity,wire_length_um,4.38205e+06
tofino-r2,bench_cycles_per_burst,1538
tofino-r2,cell_area_um2,1.20958e+06
tofino-r2,core_area_um2,3.99956e+06
tofino-r2,die_area_um2,7.84e+06
tofino-r2,excepted_endpoints,694
tofino-r2,exceptions,16
tofino-r2,hold_slack_ns,0.144551
tofino-r2,max_delays_ns,28.51
tofino-r2,period_ns,8.51
tofino-r2,power_mw,92.2344
tofino-r2,setup_slack_ns,0.228139
tofino-r2,synth_cells,58491
tofino-r2,timed_endpoints,70192
tofino-r2,wire_length_um,5.18772e+06
tofino-spares,bench_cycles_per_burst,1538
tofino-spares,cell_area_um2,1.14674e+06
tofino-spares,core_area_um2,3.99956e+06
tofino-spares,die_area_um2,7.84e+06
tofino-spares,excepted_endpoints,666
tofino-spares,exceptions,16
tofino-spares,hold_slack_ns,0.102935
tofino-spares,max_delays_ns,28.51
tofino-spares,period_ns,8.51
tofino-spares,power_mw,81.9317
tofino-spares,setup_slack_ns,0.128552
tofino-spares,synth_cells,58539
tofino-spares,timed_endpoints,68463
tofino-spares,wire_length_um,4.39282e+06
tofino-upset,bench_cycles_per_burst,1538
tofino-upset,cell_area_um2,1.14674e+06
tofino-upset,core_area_um2,3.99956e+06
tofino-upset,die_area_um2,7.84e+06
tofino-upset,excepted_endpoints,666
tofino-upset,exceptions,16
tofino-upset,hold_slack_ns,0.102935
tofino-upset,max_delays_ns,28.51
tofino-upset,period_ns,8.51
tofino-upset,power_mw,81.9391
tofino-upset,setup_slack_ns,0.066896
tofino-upset,synth_cells,58093
tofino-upset,timed_endpoints,68463
tofino-upset,wire_length_um,4.39834e+06
