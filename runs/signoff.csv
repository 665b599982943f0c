name,figure,value
sgc_slice,bench_hit_latency_max_cycles,8
sgc_slice,bench_hit_lookups_per_kcycle,1000
sgc_slice,bench_walk_interval_cycles,14
sgc_slice,cell_area_um2,4271.77
sgc_slice,core_area_um2,21608.6
sgc_slice,die_area_um2,22393.4
sgc_slice,excepted_endpoints,0
sgc_slice,exceptions,2
sgc_slice,hold_slack_ns,0.005055
sgc_slice,period_ns,1.25
sgc_slice,power_mw,37.5016
sgc_slice,setup_slack_ns,0.120062
sgc_slice,synth_cells,18373
sgc_slice,timed_endpoints,33064
sgc_slice,wire_length_um,267411
sgc_slice_1ghz,bench_hit_latency_max_cycles,8
sgc_slice_1ghz,bench_hit_lookups_per_kcycle,1000
sgc_slice_1ghz,bench_walk_interval_cycles,14
sgc_slice_1ghz,cell_area_um2,4314.29
sgc_slice_1ghz,core_area_um2,21608.6
sgc_slice_1ghz,die_area_um2,22393.4
sgc_slice_1ghz,excepted_endpoints,0
sgc_slice_1ghz,exceptions,2
sgc_slice_1ghz,hold_slack_ns,0.004665
sgc_slice_1ghz,period_ns,1
sgc_slice_1ghz,power_mw,46.5551
sgc_slice_1ghz,setup_slack_ns,0.046109
sgc_slice_1ghz,synth_cells,18480
sgc_slice_1ghz,timed_endpoints,33068
sgc_slice_1ghz,wire_length_um,268740
sgc_slice_eco,bench_hit_latency_max_cycles,8
sgc_slice_eco,bench_hit_lookups_per_kcycle,1000
sgc_slice_eco,bench_walk_interval_cycles,14
sgc_slice_eco,cell_area_um2,4276.07
sgc_slice_eco,core_area_um2,21608.6
sgc_slice_eco,die_area_um2,22393.4
sgc_slice_eco,eco_cells_changed,50
sgc_slice_eco,excepted_endpoints,0
sgc_slice_eco,exceptions,2
sgc_slice_eco,hold_slack_ns,0.005056
sgc_slice_eco,period_ns,1.25
sgc_slice_eco,power_mw,37.5069
sgc_slice_eco,setup_slack_ns,0.028243
sgc_slice_eco,synth_cells,18418
sgc_slice_eco,timed_endpoints,33068
sgc_slice_eco,wire_length_um,268039
sgc_top,bench_hit_latency_max_cycles,8
sgc_top,bench_hit_lookups_per_kcycle,1000
sgc_top,bench_walk_interval_cycles,14
sgc_top,cell_area_um2,2559.94
sgc_top,core_area_um2,126927
sgc_top,die_area_um2,130359
sgc_top,excepted_endpoints,898
sgc_top,exceptions,20
sgc_top,hold_slack_ns,0.004076
sgc_top,max_delays_ns,1.25
sgc_top,period_ns,1.25
sgc_top,power_mw,190.586
sgc_top,setup_slack_ns,0.140793
sgc_top,synth_cells,9341
sgc_top,timed_endpoints,19924
sgc_top,wire_length_um,548370
sgc_top_1ghz,bench_hit_latency_max_cycles,8
sgc_top_1ghz,bench_hit_lookups_per_kcycle,1000
sgc_top_1ghz,bench_walk_interval_cycles,14
sgc_top_1ghz,cell_area_um2,2615.68
sgc_top_1ghz,core_area_um2,126927
sgc_top_1ghz,die_area_um2,130359
sgc_top_1ghz,excepted_endpoints,902
sgc_top_1ghz,exceptions,20
sgc_top_1ghz,hold_slack_ns,0.004116
sgc_top_1ghz,max_delays_ns,1
sgc_top_1ghz,period_ns,1
sgc_top_1ghz,power_mw,236.699
sgc_top_1ghz,setup_slack_ns,0.016792
sgc_top_1ghz,synth_cells,9563
sgc_top_1ghz,timed_endpoints,19944
sgc_top_1ghz,wire_length_um,559068
sgc_top_eco,bench_hit_latency_max_cycles,8
sgc_top_eco,bench_hit_lookups_per_kcycle,1000
sgc_top_eco,bench_walk_interval_cycles,14
sgc_top_eco,cell_area_um2,2561.94
sgc_top_eco,core_area_um2,126927
sgc_top_eco,die_area_um2,130359
sgc_top_eco,eco_cells_changed,21
sgc_top_eco,excepted_endpoints,902
sgc_top_eco,exceptions,20
sgc_top_eco,hold_slack_ns,0.004076
sgc_top_eco,max_delays_ns,1.25
sgc_top_eco,period_ns,1.25
sgc_top_eco,power_mw,190.61
sgc_top_eco,setup_slack_ns,0.140882
sgc_top_eco,synth_cells,9521
sgc_top_eco,timed_endpoints,19944
sgc_top_eco,wire_length_um,549186
