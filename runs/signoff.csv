name,figure,value
mimodet,bench_cycles_per_kvector,6000
mimodet,bench_lanes,10
mimodet,bench_latency_cycles,38
mimodet,bench_steady_end_ns,81805
mimodet,bench_steady_start_ns,22624
mimodet,cell_area_um2,18170.9
mimodet,core_area_um2,32136.7
mimodet,die_area_um2,62743
mimodet,excepted_endpoints,54
mimodet,exceptions,5
mimodet,hold_slack_ns,0.008391
mimodet,lane_cycles_per_kvector,60000
mimodet,max_delays_ns,5.7407
mimodet,period_ns,0.7407
mimodet,power_mw,111.057
mimodet,setup_slack_ns,0.011157
mimodet,synth_cells,100719
mimodet,timed_endpoints,74619
mimodet,wire_length_um,944107
