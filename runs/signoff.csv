name,figure,value
portia_blw,bench_decisions_per_kcycle,5000
portia_blw,bench_forward_latency_cycles,2
portia_blw,bench_idle_end_ns,5754
portia_blw,bench_idle_start_ns,3984
portia_blw,bench_load_end_ns,3981
portia_blw,bench_load_start_ns,240
portia_blw,cell_area_um2,7705.19
portia_blw,core_area_um2,18604.1
portia_blw,die_area_um2,19236.9
portia_blw,excepted_endpoints,262
portia_blw,exceptions,18
portia_blw,hold_slack_ns,0.010342
portia_blw,max_delays_ns,4.888
portia_blw,period_ns,0.888
portia_blw,power_mw,48.0488
portia_blw,setup_slack_ns,0.027362
portia_blw,synth_cells,46167
portia_blw,timed_endpoints,32346
portia_blw,wire_length_um,237484
portia_blw_eco1,bench_decisions_per_kcycle,5000
portia_blw_eco1,bench_forward_latency_cycles,2
portia_blw_eco1,bench_idle_end_ns,5754
portia_blw_eco1,bench_idle_start_ns,3984
portia_blw_eco1,bench_load_end_ns,3981
portia_blw_eco1,bench_load_start_ns,240
portia_blw_eco1,cell_area_um2,7722.68
portia_blw_eco1,core_area_um2,18604.1
portia_blw_eco1,die_area_um2,19236.9
portia_blw_eco1,excepted_endpoints,262
portia_blw_eco1,exceptions,18
portia_blw_eco1,hold_slack_ns,0.010342
portia_blw_eco1,max_delays_ns,4.888
portia_blw_eco1,period_ns,0.888
portia_blw_eco1,power_mw,48.0572
portia_blw_eco1,setup_slack_ns,0.027362
portia_blw_eco1,synth_cells,46232
portia_blw_eco1,timed_endpoints,32414
portia_blw_eco1,wire_length_um,241064
portia_blw_narrow,bench_decisions_per_kcycle,5000
portia_blw_narrow,bench_forward_latency_cycles,2
portia_blw_narrow,bench_idle_end_ns,5754
portia_blw_narrow,bench_idle_start_ns,3984
portia_blw_narrow,bench_load_end_ns,3981
portia_blw_narrow,bench_load_start_ns,240
portia_blw_narrow,cell_area_um2,7451.5
portia_blw_narrow,core_area_um2,18601.4
portia_blw_narrow,die_area_um2,19196.6
portia_blw_narrow,excepted_endpoints,262
portia_blw_narrow,exceptions,18
portia_blw_narrow,hold_slack_ns,0.01257
portia_blw_narrow,max_delays_ns,4.888
portia_blw_narrow,period_ns,0.888
portia_blw_narrow,power_mw,47.4746
portia_blw_narrow,setup_slack_ns,0.023563
portia_blw_narrow,synth_cells,46232
portia_blw_narrow,timed_endpoints,32416
portia_blw_narrow,wire_length_um,234203
portia_blw_rel12,bench_decisions_per_kcycle,5000
portia_blw_rel12,bench_forward_latency_cycles,2
portia_blw_rel12,bench_idle_end_ns,5754
portia_blw_rel12,bench_idle_start_ns,3984
portia_blw_rel12,bench_load_end_ns,3981
portia_blw_rel12,bench_load_start_ns,240
portia_blw_rel12,cell_area_um2,7425.11
portia_blw_rel12,core_area_um2,18604.1
portia_blw_rel12,die_area_um2,19236.9
portia_blw_rel12,excepted_endpoints,262
portia_blw_rel12,exceptions,18
portia_blw_rel12,hold_slack_ns,0.008786
portia_blw_rel12,max_delays_ns,4.888
portia_blw_rel12,period_ns,0.888
portia_blw_rel12,power_mw,47.3787
portia_blw_rel12,setup_slack_ns,0.023392
portia_blw_rel12,synth_cells,46232
portia_blw_rel12,timed_endpoints,32416
portia_blw_rel12,wire_length_um,239152
