name,figure,value
txfa,bench_fill_cycles,2101
txfa,bench_read_latency,4
txfa,cell_area_um2,8841.44
txfa,core_area_um2,69442.8
txfa,die_area_um2,71738.3
txfa,excepted_endpoints,316
txfa,exceptions,12
txfa,hold_slack_ns,0.008798
txfa,max_delays_ns,0.962
txfa,period_ns,0.962
txfa,power_mw,86.7333
txfa,setup_slack_ns,0.02138
txfa,synth_cells,51997
txfa,timed_endpoints,41034
txfa,wire_length_um,366519
