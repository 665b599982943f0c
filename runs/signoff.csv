name,figure,value
sgc_slice,bench_hit_latency_max_cycles,8
sgc_slice,bench_hit_lookups_per_kcycle,1000
sgc_slice,bench_walk_interval_cycles,14
sgc_slice,cell_area_um2,4604.03
sgc_slice,core_area_um2,21608.6
sgc_slice,die_area_um2,22393.4
sgc_slice,excepted_endpoints,0
sgc_slice,exceptions,2
sgc_slice,hold_slack_ns,0.002406
sgc_slice,period_ns,1.25
sgc_slice,power_mw,37.5273
sgc_slice,setup_slack_ns,0.223358
sgc_slice,synth_cells,18373
sgc_slice,timed_endpoints,33064
sgc_slice,wire_length_um,252683
sgc_top,bench_hit_latency_max_cycles,8
sgc_top,bench_hit_lookups_per_kcycle,1000
sgc_top,bench_walk_interval_cycles,14
sgc_top,cell_area_um2,2650.38
sgc_top,core_area_um2,126927
sgc_top,die_area_um2,130359
sgc_top,excepted_endpoints,898
sgc_top,exceptions,20
sgc_top,hold_slack_ns,0.002081
sgc_top,max_delays_ns,1.25
sgc_top,period_ns,1.25
sgc_top,power_mw,190.805
sgc_top,setup_slack_ns,0.128974
sgc_top,synth_cells,9330
sgc_top,timed_endpoints,19924
sgc_top,wire_length_um,560337
