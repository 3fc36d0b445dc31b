name,figure,value
zmc_slice,bench_append_latency_cycles,8
zmc_slice,bench_idle_end_ns,37318
zmc_slice,bench_idle_start_ns,35578
zmc_slice,bench_load_end_ns,5907
zmc_slice,bench_load_start_ns,2425
zmc_slice,bench_slice_ops_per_kcycle,500
zmc_slice,bench_slice_ops_with_fills_per_kcycle,410
zmc_slice,cell_area_um2,3711.27
zmc_slice,core_area_um2,14249.4
zmc_slice,die_area_um2,14772.9
zmc_slice,excepted_endpoints,0
zmc_slice,exceptions,2
zmc_slice,hold_slack_ns,0.006862
zmc_slice,period_ns,0.87
zmc_slice,power_mw,59.2715
zmc_slice,setup_slack_ns,0.033771
zmc_slice,synth_cells,21435
zmc_slice,timed_endpoints,20592
zmc_slice,wire_length_um,208929
zmc_slice_eco,bench_append_latency_cycles,8
zmc_slice_eco,bench_idle_end_ns,37318
zmc_slice_eco,bench_idle_start_ns,35578
zmc_slice_eco,bench_load_end_ns,5907
zmc_slice_eco,bench_load_start_ns,2425
zmc_slice_eco,bench_slice_ops_per_kcycle,500
zmc_slice_eco,bench_slice_ops_with_fills_per_kcycle,410
zmc_slice_eco,cell_area_um2,3711.79
zmc_slice_eco,core_area_um2,14249.4
zmc_slice_eco,die_area_um2,14772.9
zmc_slice_eco,excepted_endpoints,0
zmc_slice_eco,exceptions,2
zmc_slice_eco,hold_slack_ns,0.007705
zmc_slice_eco,period_ns,0.87
zmc_slice_eco,power_mw,59.3436
zmc_slice_eco,setup_slack_ns,0.030844
zmc_slice_eco,synth_cells,21435
zmc_slice_eco,timed_endpoints,20592
zmc_slice_eco,wire_length_um,208952
zmc_slice_eco2,bench_append_latency_cycles,8
zmc_slice_eco2,bench_bystander_worst_other_pages,3
zmc_slice_eco2,bench_bystander_worst_retries,4
zmc_slice_eco2,bench_idle_end_ns,37318
zmc_slice_eco2,bench_idle_start_ns,35578
zmc_slice_eco2,bench_load_end_ns,5907
zmc_slice_eco2,bench_load_start_ns,2425
zmc_slice_eco2,bench_slice_ops_per_kcycle,500
zmc_slice_eco2,bench_slice_ops_with_fills_per_kcycle,410
zmc_slice_eco2,cell_area_um2,3894.04
zmc_slice_eco2,core_area_um2,14249.4
zmc_slice_eco2,die_area_um2,14772.9
zmc_slice_eco2,excepted_endpoints,0
zmc_slice_eco2,exceptions,2
zmc_slice_eco2,hold_slack_ns,0.008972
zmc_slice_eco2,period_ns,0.87
zmc_slice_eco2,power_mw,60.0428
zmc_slice_eco2,setup_slack_ns,0.01427
zmc_slice_eco2,synth_cells,22025
zmc_slice_eco2,timed_endpoints,21680
zmc_slice_eco2,wire_length_um,240317
zmc_slice_eco3,bench_append_latency_cycles,8
zmc_slice_eco3,bench_bystander_worst_other_pages,3
zmc_slice_eco3,bench_bystander_worst_retries,4
zmc_slice_eco3,bench_idle_end_ns,37318
zmc_slice_eco3,bench_idle_start_ns,35578
zmc_slice_eco3,bench_load_end_ns,5907
zmc_slice_eco3,bench_load_start_ns,2425
zmc_slice_eco3,bench_slice_ops_per_kcycle,500
zmc_slice_eco3,bench_slice_ops_with_fills_per_kcycle,410
zmc_slice_eco3,cell_area_um2,3784.53
zmc_slice_eco3,core_area_um2,14249.4
zmc_slice_eco3,die_area_um2,14772.9
zmc_slice_eco3,excepted_endpoints,0
zmc_slice_eco3,exceptions,2
zmc_slice_eco3,hold_slack_ns,0.007916
zmc_slice_eco3,period_ns,0.87
zmc_slice_eco3,power_mw,59.9591
zmc_slice_eco3,setup_slack_ns,0.01516
zmc_slice_eco3,synth_cells,22025
zmc_slice_eco3,timed_endpoints,21680
zmc_slice_eco3,wire_length_um,241380
zmc_slice_eco4,bench_append_latency_cycles,8
zmc_slice_eco4,bench_bystander_worst_other_pages,3
zmc_slice_eco4,bench_bystander_worst_retries,4
zmc_slice_eco4,bench_idle_end_ns,37318
zmc_slice_eco4,bench_idle_start_ns,35578
zmc_slice_eco4,bench_load_end_ns,5907
zmc_slice_eco4,bench_load_start_ns,2425
zmc_slice_eco4,bench_slice_ops_per_kcycle,500
zmc_slice_eco4,bench_slice_ops_with_fills_per_kcycle,410
zmc_slice_eco4,cell_area_um2,3832.44
zmc_slice_eco4,core_area_um2,14249.4
zmc_slice_eco4,die_area_um2,14772.9
zmc_slice_eco4,excepted_endpoints,0
zmc_slice_eco4,exceptions,2
zmc_slice_eco4,hold_slack_ns,0.006768
zmc_slice_eco4,period_ns,0.87
zmc_slice_eco4,power_mw,60.1338
zmc_slice_eco4,setup_slack_ns,0.026405
zmc_slice_eco4,synth_cells,22063
zmc_slice_eco4,timed_endpoints,21680
zmc_slice_eco4,wire_length_um,251227
zmc_slice_eco5,bench_append_latency_cycles,8
zmc_slice_eco5,bench_bystander_worst_other_pages,3
zmc_slice_eco5,bench_bystander_worst_retries,4
zmc_slice_eco5,bench_idle_end_ns,37318
zmc_slice_eco5,bench_idle_start_ns,35578
zmc_slice_eco5,bench_load_end_ns,5907
zmc_slice_eco5,bench_load_start_ns,2425
zmc_slice_eco5,bench_slice_ops_per_kcycle,500
zmc_slice_eco5,bench_slice_ops_with_fills_per_kcycle,410
zmc_slice_eco5,cell_area_um2,3779.53
zmc_slice_eco5,core_area_um2,14249.4
zmc_slice_eco5,die_area_um2,14772.9
zmc_slice_eco5,excepted_endpoints,0
zmc_slice_eco5,exceptions,2
zmc_slice_eco5,hold_slack_ns,0.00844
zmc_slice_eco5,period_ns,0.87
zmc_slice_eco5,power_mw,60.0054
zmc_slice_eco5,setup_slack_ns,0.014088
zmc_slice_eco5,synth_cells,22063
zmc_slice_eco5,timed_endpoints,21680
zmc_slice_eco5,wire_length_um,243504
zmc_top,bench_append_latency_cycles,8
zmc_top,bench_idle_end_ns,37318
zmc_top,bench_idle_start_ns,35578
zmc_top,bench_load_end_ns,5907
zmc_top,bench_load_start_ns,2425
zmc_top,bench_slice_ops_per_kcycle,500
zmc_top,bench_slice_ops_with_fills_per_kcycle,410
zmc_top,cell_area_um2,6328.57
zmc_top,core_area_um2,177060
zmc_top,die_area_um2,178993
zmc_top,die_aspect,2
zmc_top,excepted_endpoints,8
zmc_top,exceptions,8
zmc_top,hold_slack_ns,0.009722
zmc_top,max_delays_ns,2.61
zmc_top,period_ns,0.87
zmc_top,power_mw,482.667
zmc_top,setup_slack_ns,0.029848
zmc_top,synth_cells,23978
zmc_top,timed_endpoints,42726
zmc_top,wire_length_um,757715
zmc_top_eco,bench_append_latency_cycles,8
zmc_top_eco,bench_idle_end_ns,37318
zmc_top_eco,bench_idle_start_ns,35578
zmc_top_eco,bench_load_end_ns,5907
zmc_top_eco,bench_load_start_ns,2425
zmc_top_eco,bench_slice_ops_per_kcycle,500
zmc_top_eco,bench_slice_ops_with_fills_per_kcycle,410
zmc_top_eco,cell_area_um2,6343
zmc_top_eco,core_area_um2,177060
zmc_top_eco,die_area_um2,178993
zmc_top_eco,die_aspect,2
zmc_top_eco,excepted_endpoints,8
zmc_top_eco,exceptions,8
zmc_top_eco,hold_slack_ns,0.01328
zmc_top_eco,max_delays_ns,2.61
zmc_top_eco,period_ns,0.87
zmc_top_eco,power_mw,483.42
zmc_top_eco,setup_slack_ns,0.024248
zmc_top_eco,synth_cells,23978
zmc_top_eco,timed_endpoints,42726
zmc_top_eco,wire_length_um,757891
zmc_top_eco2,bench_append_latency_cycles,8
zmc_top_eco2,bench_bystander_worst_other_pages,3
zmc_top_eco2,bench_bystander_worst_retries,4
zmc_top_eco2,bench_idle_end_ns,37318
zmc_top_eco2,bench_idle_start_ns,35578
zmc_top_eco2,bench_load_end_ns,5907
zmc_top_eco2,bench_load_start_ns,2425
zmc_top_eco2,bench_slice_ops_per_kcycle,500
zmc_top_eco2,bench_slice_ops_with_fills_per_kcycle,410
zmc_top_eco2,cell_area_um2,6343.73
zmc_top_eco2,core_area_um2,177060
zmc_top_eco2,die_area_um2,178993
zmc_top_eco2,die_aspect,2
zmc_top_eco2,excepted_endpoints,8
zmc_top_eco2,exceptions,8
zmc_top_eco2,hold_slack_ns,0.01328
zmc_top_eco2,max_delays_ns,2.61
zmc_top_eco2,period_ns,0.87
zmc_top_eco2,power_mw,489.014
zmc_top_eco2,setup_slack_ns,0.024248
zmc_top_eco2,synth_cells,23978
zmc_top_eco2,timed_endpoints,42726
zmc_top_eco2,wire_length_um,757899
zmc_top_eco3,bench_append_latency_cycles,8
zmc_top_eco3,bench_bystander_worst_other_pages,3
zmc_top_eco3,bench_bystander_worst_retries,4
zmc_top_eco3,bench_idle_end_ns,37318
zmc_top_eco3,bench_idle_start_ns,35578
zmc_top_eco3,bench_load_end_ns,5907
zmc_top_eco3,bench_load_start_ns,2425
zmc_top_eco3,bench_slice_ops_per_kcycle,500
zmc_top_eco3,bench_slice_ops_with_fills_per_kcycle,410
zmc_top_eco3,cell_area_um2,6344.22
zmc_top_eco3,core_area_um2,177060
zmc_top_eco3,die_area_um2,178993
zmc_top_eco3,die_aspect,2
zmc_top_eco3,excepted_endpoints,8
zmc_top_eco3,exceptions,8
zmc_top_eco3,hold_slack_ns,0.01328
zmc_top_eco3,max_delays_ns,2.61
zmc_top_eco3,period_ns,0.87
zmc_top_eco3,power_mw,488.345
zmc_top_eco3,setup_slack_ns,0.024248
zmc_top_eco3,synth_cells,23978
zmc_top_eco3,timed_endpoints,42726
zmc_top_eco3,wire_length_um,757902
zmc_top_eco4,bench_append_latency_cycles,8
zmc_top_eco4,bench_bystander_worst_other_pages,3
zmc_top_eco4,bench_bystander_worst_retries,4
zmc_top_eco4,bench_idle_end_ns,37318
zmc_top_eco4,bench_idle_start_ns,35578
zmc_top_eco4,bench_load_end_ns,5907
zmc_top_eco4,bench_load_start_ns,2425
zmc_top_eco4,bench_slice_ops_per_kcycle,500
zmc_top_eco4,bench_slice_ops_with_fills_per_kcycle,410
zmc_top_eco4,cell_area_um2,6344.37
zmc_top_eco4,core_area_um2,177060
zmc_top_eco4,die_area_um2,178993
zmc_top_eco4,die_aspect,2
zmc_top_eco4,excepted_endpoints,8
zmc_top_eco4,exceptions,8
zmc_top_eco4,hold_slack_ns,0.01328
zmc_top_eco4,max_delays_ns,2.61
zmc_top_eco4,period_ns,0.87
zmc_top_eco4,power_mw,489.743
zmc_top_eco4,setup_slack_ns,0.024248
zmc_top_eco4,synth_cells,23978
zmc_top_eco4,timed_endpoints,42726
zmc_top_eco4,wire_length_um,757903
zmc_top_eco5,bench_append_latency_cycles,8
zmc_top_eco5,bench_bystander_worst_other_pages,3
zmc_top_eco5,bench_bystander_worst_retries,4
zmc_top_eco5,bench_idle_end_ns,37318
zmc_top_eco5,bench_idle_start_ns,35578
zmc_top_eco5,bench_load_end_ns,5907
zmc_top_eco5,bench_load_start_ns,2425
zmc_top_eco5,bench_slice_ops_per_kcycle,500
zmc_top_eco5,bench_slice_ops_with_fills_per_kcycle,410
zmc_top_eco5,cell_area_um2,6344.3
zmc_top_eco5,core_area_um2,177060
zmc_top_eco5,die_area_um2,178993
zmc_top_eco5,die_aspect,2
zmc_top_eco5,excepted_endpoints,8
zmc_top_eco5,exceptions,8
zmc_top_eco5,hold_slack_ns,0.01328
zmc_top_eco5,max_delays_ns,2.61
zmc_top_eco5,period_ns,0.87
zmc_top_eco5,power_mw,488.715
zmc_top_eco5,setup_slack_ns,0.024248
zmc_top_eco5,synth_cells,23978
zmc_top_eco5,timed_endpoints,42726
zmc_top_eco5,wire_length_um,757903
