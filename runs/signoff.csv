name,figure,value
mimodet,bench_cycles_per_kvector,6000
mimodet,bench_lanes,10
mimodet,bench_latency_cycles,38
mimodet,bench_steady_end_ns,80666
mimodet,bench_steady_start_ns,21486
mimodet,cell_area_um2,22056.9
mimodet,core_area_um2,36914.2
mimodet,die_area_um2,69013.6
mimodet,excepted_endpoints,56
mimodet,exceptions,5
mimodet,hold_slack_ns,0.009368
mimodet,lane_cycles_per_kvector,60000
mimodet,max_delays_ns,5.7407
mimodet,period_ns,0.7407
mimodet,power_mw,117.044
mimodet,setup_slack_ns,0.012358
mimodet,synth_cells,127596
mimodet,timed_endpoints,87248
mimodet,wire_length_um,1.07293e+06
