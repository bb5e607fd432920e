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
