name,figure,value
txfa,bench_drop_fill_cycles,2711
txfa,bench_fill_cycles,2088
txfa,bench_read_latency,4
txfa,cell_area_um2,8707.99
txfa,core_area_um2,69442.8
txfa,die_area_um2,71738.3
txfa,excepted_endpoints,324
txfa,exceptions,12
txfa,hold_slack_ns,0.009161
txfa,max_delays_ns,0.962
txfa,period_ns,0.962
txfa,power_mw,78.4249
txfa,setup_slack_ns,0.085328
txfa,synth_cells,53976
txfa,timed_endpoints,41600
txfa,wire_length_um,385780
txfa_fast,bench_drop_fill_cycles,2711
txfa_fast,bench_fill_cycles,2088
txfa_fast,bench_read_latency,4
txfa_fast,cell_area_um2,8707.99
txfa_fast,core_area_um2,69442.8
txfa_fast,die_area_um2,71738.3
txfa_fast,excepted_endpoints,324
txfa_fast,exceptions,12
txfa_fast,hold_slack_ns,0.009161
txfa_fast,max_delays_ns,0.893
txfa_fast,period_ns,0.893
txfa_fast,power_mw,84.423
txfa_fast,setup_slack_ns,0.03497
txfa_fast,synth_cells,53976
txfa_fast,timed_endpoints,41600
txfa_fast,wire_length_um,385780
