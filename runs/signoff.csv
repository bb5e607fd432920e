name,figure,value
txfa,bench_drop_fill_cycles,2711
txfa,bench_fill_cycles,2101
txfa,bench_read_latency,4
txfa,cell_area_less_spares_um2,8495.31
txfa,cell_area_um2,8575.31
txfa,core_area_um2,69442.8
txfa,die_area_um2,71738.3
txfa,excepted_endpoints,316
txfa,exceptions,12
txfa,hold_slack_ns,0.008474
txfa,max_delays_ns,0.962
txfa,period_ns,0.962
txfa,power_mw,76.6812
txfa,setup_slack_ns,0.035863
txfa,synth_cells,52687
txfa,timed_endpoints,41492
txfa,wire_length_um,382336
