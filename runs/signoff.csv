name,figure,value
txfa,bench_drop_fill_cycles,2711
txfa,bench_fill_cycles,2101
txfa,bench_read_latency,4
txfa,cell_area_less_spares_um2,8523.86
txfa,cell_area_um2,8603.86
txfa,core_area_um2,69442.8
txfa,die_area_um2,71738.3
txfa,excepted_endpoints,316
txfa,exceptions,12
txfa,hold_slack_ns,0.007233
txfa,max_delays_ns,0.962
txfa,period_ns,0.962
txfa,power_mw,77.9811
txfa,setup_slack_ns,0.038927
txfa,synth_cells,52787
txfa,timed_endpoints,41460
txfa,wire_length_um,385384
txfa_eco,bench_drop_fill_cycles,2711
txfa_eco,bench_fill_cycles,2101
txfa_eco,bench_read_latency,4
txfa_eco,cell_area_um2,8603.86
txfa_eco,core_area_um2,69442.8
txfa_eco,die_area_um2,71738.3
txfa_eco,excepted_endpoints,316
txfa_eco,exceptions,12
txfa_eco,hold_slack_ns,0.007626
txfa_eco,max_delays_ns,0.962
txfa_eco,period_ns,0.962
txfa_eco,power_mw,77.9819
txfa_eco,setup_slack_ns,0.038927
txfa_eco,synth_cells,52622
txfa_eco,timed_endpoints,41462
txfa_eco,wire_length_um,385633
