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
