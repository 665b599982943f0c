name,figure,value
sgc_slice,bench_hit_latency_max_cycles,8
sgc_slice,bench_hit_lookups_per_kcycle,1000
sgc_slice,bench_walk_interval_cycles,14
sgc_slice,cell_area_um2,4275.13
sgc_slice,core_area_um2,21048.4
sgc_slice,die_area_um2,21823.1
sgc_slice,excepted_endpoints,0
sgc_slice,exceptions,2
sgc_slice,hold_slack_ns,0.005089
sgc_slice,period_ns,1.25
sgc_slice,power_mw,37.5154
sgc_slice,setup_slack_ns,0.055193
sgc_slice,synth_cells,18373
sgc_slice,timed_endpoints,33064
sgc_slice,wire_length_um,265478
sgc_slice_1ghz,bench_hit_latency_max_cycles,8
sgc_slice_1ghz,bench_hit_lookups_per_kcycle,1000
sgc_slice_1ghz,bench_walk_interval_cycles,14
sgc_slice_1ghz,cell_area_um2,4314.19
sgc_slice_1ghz,core_area_um2,21048.4
sgc_slice_1ghz,die_area_um2,21823.1
sgc_slice_1ghz,excepted_endpoints,0
sgc_slice_1ghz,exceptions,2
sgc_slice_1ghz,hold_slack_ns,0.004953
sgc_slice_1ghz,period_ns,1
sgc_slice_1ghz,power_mw,46.5253
sgc_slice_1ghz,setup_slack_ns,0.033408
sgc_slice_1ghz,synth_cells,18480
sgc_slice_1ghz,timed_endpoints,33068
sgc_slice_1ghz,wire_length_um,268104
sgc_slice_eco,bench_hit_latency_max_cycles,8
sgc_slice_eco,bench_hit_lookups_per_kcycle,1000
sgc_slice_eco,bench_walk_interval_cycles,14
sgc_slice_eco,cell_area_um2,4279.45
sgc_slice_eco,core_area_um2,21048.4
sgc_slice_eco,die_area_um2,21823.1
sgc_slice_eco,eco_cells_changed,50
sgc_slice_eco,excepted_endpoints,0
sgc_slice_eco,exceptions,2
sgc_slice_eco,hold_slack_ns,0.00506
sgc_slice_eco,period_ns,1.25
sgc_slice_eco,power_mw,37.5185
sgc_slice_eco,setup_slack_ns,0.010954
sgc_slice_eco,synth_cells,18418
sgc_slice_eco,timed_endpoints,33068
sgc_slice_eco,wire_length_um,266067
sgc_top,bench_hit_latency_max_cycles,8
sgc_top,bench_hit_lookups_per_kcycle,1000
sgc_top,bench_walk_interval_cycles,14
sgc_top,cell_area_um2,2550.06
sgc_top,core_area_um2,120770
sgc_top,die_area_um2,124141
sgc_top,excepted_endpoints,898
sgc_top,exceptions,20
sgc_top,hold_slack_ns,0.004103
sgc_top,max_delays_ns,1.25
sgc_top,period_ns,1.25
sgc_top,power_mw,190.623
sgc_top,setup_slack_ns,0.14438
sgc_top,synth_cells,9418
sgc_top,timed_endpoints,20008
sgc_top,wire_length_um,551150
sgc_top_1ghz,bench_hit_latency_max_cycles,8
sgc_top_1ghz,bench_hit_lookups_per_kcycle,1000
sgc_top_1ghz,bench_walk_interval_cycles,14
sgc_top_1ghz,cell_area_um2,2690.75
sgc_top_1ghz,core_area_um2,120770
sgc_top_1ghz,die_area_um2,124141
sgc_top_1ghz,excepted_endpoints,902
sgc_top_1ghz,exceptions,20
sgc_top_1ghz,hold_slack_ns,0.004123
sgc_top_1ghz,max_delays_ns,1
sgc_top_1ghz,period_ns,1
sgc_top_1ghz,power_mw,236.574
sgc_top_1ghz,setup_slack_ns,0.044855
sgc_top_1ghz,synth_cells,9431
sgc_top_1ghz,timed_endpoints,20028
sgc_top_1ghz,wire_length_um,565181
sgc_top_eco,bench_hit_latency_max_cycles,8
sgc_top_eco,bench_hit_lookups_per_kcycle,1000
sgc_top_eco,bench_walk_interval_cycles,14
sgc_top_eco,cell_area_um2,2578.09
sgc_top_eco,core_area_um2,120770
sgc_top_eco,die_area_um2,124141
sgc_top_eco,eco_cells_changed,23
sgc_top_eco,excepted_endpoints,902
sgc_top_eco,exceptions,20
sgc_top_eco,hold_slack_ns,0.004152
sgc_top_eco,max_delays_ns,1.25
sgc_top_eco,period_ns,1.25
sgc_top_eco,power_mw,190.658
sgc_top_eco,setup_slack_ns,0.163189
sgc_top_eco,synth_cells,9493
sgc_top_eco,timed_endpoints,20028
sgc_top_eco,wire_length_um,552964
