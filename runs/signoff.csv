name,figure,value
txfa,bench_drop_fill_cycles,2711
txfa,bench_fill_cycles,2101
txfa,bench_read_latency,4
txfa,cell_area_um2,8547.32
txfa,core_area_um2,69442.8
txfa,die_area_um2,71738.3
txfa,excepted_endpoints,316
txfa,exceptions,12
txfa,hold_slack_ns,0.011254
txfa,max_delays_ns,0.962
txfa,period_ns,0.962
txfa,power_mw,85.8885
txfa,setup_slack_ns,0.038648
txfa,synth_cells,51997
txfa,timed_endpoints,41034
txfa,wire_length_um,362176
txfa_eco,bench_drop_fill_cycles,2711
txfa_eco,bench_fill_cycles,2101
txfa_eco,bench_read_latency,4
txfa_eco,cell_area_um2,8548.6
txfa_eco,core_area_um2,69442.8
txfa_eco,die_area_um2,71738.3
txfa_eco,excepted_endpoints,316
txfa_eco,exceptions,12
txfa_eco,hold_slack_ns,0.011254
txfa_eco,max_delays_ns,0.962
txfa_eco,period_ns,0.962
txfa_eco,power_mw,85.8903
txfa_eco,setup_slack_ns,0.038648
txfa_eco,synth_cells,52236
txfa_eco,timed_endpoints,41038
txfa_eco,wire_length_um,362228
