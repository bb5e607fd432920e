name,figure,value
txfa,bench_drop_fill_cycles,2711
txfa,bench_fill_cycles,2101
txfa,bench_read_latency,4
txfa,cell_area_um2,8655.26
txfa,core_area_um2,69442.8
txfa,die_area_um2,71738.3
txfa,excepted_endpoints,316
txfa,exceptions,12
txfa,hold_slack_ns,0.008037
txfa,max_delays_ns,0.962
txfa,period_ns,0.962
txfa,power_mw,78.0467
txfa,setup_slack_ns,0.075202
txfa,synth_cells,53342
txfa,timed_endpoints,41456
txfa,wire_length_um,382112
txfa_fast,bench_drop_fill_cycles,2711
txfa_fast,bench_fill_cycles,2101
txfa_fast,bench_read_latency,4
txfa_fast,cell_area_um2,8655.26
txfa_fast,core_area_um2,69442.8
txfa_fast,die_area_um2,71738.3
txfa_fast,excepted_endpoints,316
txfa_fast,exceptions,12
txfa_fast,hold_slack_ns,0.008037
txfa_fast,max_delays_ns,0.893
txfa_fast,period_ns,0.893
txfa_fast,power_mw,84.0563
txfa_fast,setup_slack_ns,0.032935
txfa_fast,synth_cells,53342
txfa_fast,timed_endpoints,41456
txfa_fast,wire_length_um,382112
