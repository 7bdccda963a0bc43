name,figure,value
jpp_slice-base,bench_cycles,10210
jpp_slice-base,bench_cycles_per_record,3
jpp_slice-base,bench_gate_enable_reads,84
jpp_slice-base,bench_idle_end_ns,9558.11
jpp_slice-base,bench_idle_start_ns,7638.11
jpp_slice-base,bench_latency_cycles,26
jpp_slice-base,bench_load_end_ns,7630.14
jpp_slice-base,bench_load_start_ns,1152.95
jpp_slice-base,bench_macro_edges_free,385038
jpp_slice-base,bench_macro_edges_gated,135936
jpp_slice-base,bench_range_error_loads,77
jpp_slice-base,bench_range_error_reads,226
jpp_slice-base,cell_area_um2,12932.3
jpp_slice-base,core_area_um2,50999.7
jpp_slice-base,die_area_um2,53011.5
jpp_slice-base,excepted_endpoints,0
jpp_slice-base,exceptions,3
jpp_slice-base,hold_slack_ns,0.007349
jpp_slice-base,period_ns,0.9375
jpp_slice-base,power_mw,93.3394
jpp_slice-base,setup_slack_ns,0.002219
jpp_slice-base,synth_cells,71205
jpp_slice-base,timed_endpoints,60878
jpp_slice-base,wire_length_um,1.02021e+06
jpp_slice-final,bench_cycles,10210
jpp_slice-final,bench_cycles_per_record,3
jpp_slice-final,bench_gate_enable_reads,84
jpp_slice-final,bench_idle_end_ns,9558.11
jpp_slice-final,bench_idle_start_ns,7638.11
jpp_slice-final,bench_latency_cycles,26
jpp_slice-final,bench_load_end_ns,7630.14
jpp_slice-final,bench_load_start_ns,1152.95
jpp_slice-final,bench_macro_edges_free,385038
jpp_slice-final,bench_macro_edges_gated,135936
jpp_slice-final,bench_range_error_loads,77
jpp_slice-final,bench_range_error_reads,226
jpp_slice-final,cell_area_um2,14382
jpp_slice-final,core_area_um2,50999.7
jpp_slice-final,die_area_um2,53011.5
jpp_slice-final,excepted_endpoints,0
jpp_slice-final,exceptions,3
jpp_slice-final,hold_slack_ns,0.007765
jpp_slice-final,period_ns,0.9375
jpp_slice-final,power_mw,99.454
jpp_slice-final,setup_slack_ns,0.016009
jpp_slice-final,synth_cells,84423
jpp_slice-final,timed_endpoints,65192
jpp_slice-final,wire_length_um,1.09001e+06
jpp_slice_eco1-base,bench_cycles,10210
jpp_slice_eco1-base,bench_cycles_per_record,3
jpp_slice_eco1-base,bench_idle_end_ns,9558.11
jpp_slice_eco1-base,bench_idle_start_ns,7638.11
jpp_slice_eco1-base,bench_latency_cycles,26
jpp_slice_eco1-base,bench_load_end_ns,7630.14
jpp_slice_eco1-base,bench_load_start_ns,1152.95
jpp_slice_eco1-base,bench_range_error_loads,77
jpp_slice_eco1-base,bench_range_error_reads,226
jpp_slice_eco1-base,cell_area_um2,12476.9
jpp_slice_eco1-base,core_area_um2,50999.7
jpp_slice_eco1-base,die_area_um2,53011.5
jpp_slice_eco1-base,excepted_endpoints,0
jpp_slice_eco1-base,exceptions,3
jpp_slice_eco1-base,hold_slack_ns,0.007104
jpp_slice_eco1-base,period_ns,0.9375
jpp_slice_eco1-base,power_mw,92.3566
jpp_slice_eco1-base,setup_slack_ns,0.01429
jpp_slice_eco1-base,synth_cells,72526
jpp_slice_eco1-base,timed_endpoints,60856
jpp_slice_eco1-base,wire_length_um,1.01874e+06
jpp_slice_eco1-final,bench_cycles,10210
jpp_slice_eco1-final,bench_cycles_per_record,3
jpp_slice_eco1-final,bench_idle_end_ns,9558.11
jpp_slice_eco1-final,bench_idle_start_ns,7638.11
jpp_slice_eco1-final,bench_latency_cycles,26
jpp_slice_eco1-final,bench_load_end_ns,7630.14
jpp_slice_eco1-final,bench_load_start_ns,1152.95
jpp_slice_eco1-final,bench_range_error_loads,77
jpp_slice_eco1-final,bench_range_error_reads,226
jpp_slice_eco1-final,cell_area_um2,13875.2
jpp_slice_eco1-final,core_area_um2,50999.7
jpp_slice_eco1-final,die_area_um2,53011.5
jpp_slice_eco1-final,excepted_endpoints,0
jpp_slice_eco1-final,exceptions,3
jpp_slice_eco1-final,hold_slack_ns,0.007825
jpp_slice_eco1-final,period_ns,0.9375
jpp_slice_eco1-final,power_mw,98.5298
jpp_slice_eco1-final,setup_slack_ns,0.020935
jpp_slice_eco1-final,synth_cells,85527
jpp_slice_eco1-final,timed_endpoints,65170
jpp_slice_eco1-final,wire_length_um,1.09598e+06
jpp_slice_eco2-base,bench_cycles,10210
jpp_slice_eco2-base,bench_cycles_per_record,3
jpp_slice_eco2-base,bench_gate_enable_reads,84
jpp_slice_eco2-base,bench_idle_end_ns,9558.11
jpp_slice_eco2-base,bench_idle_start_ns,7638.11
jpp_slice_eco2-base,bench_latency_cycles,26
jpp_slice_eco2-base,bench_load_end_ns,7630.14
jpp_slice_eco2-base,bench_load_start_ns,1152.95
jpp_slice_eco2-base,bench_macro_edges_free,0
jpp_slice_eco2-base,bench_macro_edges_gated,0
jpp_slice_eco2-base,bench_range_error_loads,77
jpp_slice_eco2-base,bench_range_error_reads,226
jpp_slice_eco2-base,cell_area_um2,12623.9
jpp_slice_eco2-base,core_area_um2,50999.7
jpp_slice_eco2-base,die_area_um2,53011.5
jpp_slice_eco2-base,excepted_endpoints,0
jpp_slice_eco2-base,exceptions,3
jpp_slice_eco2-base,hold_slack_ns,0.007102
jpp_slice_eco2-base,period_ns,0.9375
jpp_slice_eco2-base,power_mw,92.3684
jpp_slice_eco2-base,setup_slack_ns,0.013995
jpp_slice_eco2-base,synth_cells,72759
jpp_slice_eco2-base,timed_endpoints,60878
jpp_slice_eco2-base,wire_length_um,1.02233e+06
jpp_slice_eco2-final,bench_cycles,10210
jpp_slice_eco2-final,bench_cycles_per_record,3
jpp_slice_eco2-final,bench_gate_enable_reads,84
jpp_slice_eco2-final,bench_idle_end_ns,9558.11
jpp_slice_eco2-final,bench_idle_start_ns,7638.11
jpp_slice_eco2-final,bench_latency_cycles,26
jpp_slice_eco2-final,bench_load_end_ns,7630.14
jpp_slice_eco2-final,bench_load_start_ns,1152.95
jpp_slice_eco2-final,bench_macro_edges_free,0
jpp_slice_eco2-final,bench_macro_edges_gated,0
jpp_slice_eco2-final,bench_range_error_loads,77
jpp_slice_eco2-final,bench_range_error_reads,226
jpp_slice_eco2-final,cell_area_um2,14032.9
jpp_slice_eco2-final,core_area_um2,50999.7
jpp_slice_eco2-final,die_area_um2,53011.5
jpp_slice_eco2-final,excepted_endpoints,0
jpp_slice_eco2-final,exceptions,3
jpp_slice_eco2-final,hold_slack_ns,0.007824
jpp_slice_eco2-final,period_ns,0.9375
jpp_slice_eco2-final,power_mw,98.5526
jpp_slice_eco2-final,setup_slack_ns,0.02096
jpp_slice_eco2-final,synth_cells,81041
jpp_slice_eco2-final,timed_endpoints,65192
jpp_slice_eco2-final,wire_length_um,1.09999e+06
jpp_slice_spare-base,bench_cycles,10210
jpp_slice_spare-base,bench_cycles_per_record,3
jpp_slice_spare-base,bench_idle_end_ns,9558.11
jpp_slice_spare-base,bench_idle_start_ns,7638.11
jpp_slice_spare-base,bench_latency_cycles,26
jpp_slice_spare-base,bench_load_end_ns,7630.14
jpp_slice_spare-base,bench_load_start_ns,1152.95
jpp_slice_spare-base,bench_range_error_loads,77
jpp_slice_spare-base,bench_range_error_reads,226
jpp_slice_spare-base,cell_area_um2,12623.9
jpp_slice_spare-base,core_area_um2,50999.7
jpp_slice_spare-base,die_area_um2,53011.5
jpp_slice_spare-base,excepted_endpoints,0
jpp_slice_spare-base,exceptions,3
jpp_slice_spare-base,hold_slack_ns,0.007102
jpp_slice_spare-base,period_ns,0.9375
jpp_slice_spare-base,power_mw,92.361
jpp_slice_spare-base,setup_slack_ns,0.014132
jpp_slice_spare-base,synth_cells,72526
jpp_slice_spare-base,timed_endpoints,60856
jpp_slice_spare-base,wire_length_um,1.02032e+06
jpp_slice_spare-final,bench_cycles,10210
jpp_slice_spare-final,bench_cycles_per_record,3
jpp_slice_spare-final,bench_idle_end_ns,9558.11
jpp_slice_spare-final,bench_idle_start_ns,7638.11
jpp_slice_spare-final,bench_latency_cycles,26
jpp_slice_spare-final,bench_load_end_ns,7630.14
jpp_slice_spare-final,bench_load_start_ns,1152.95
jpp_slice_spare-final,bench_range_error_loads,77
jpp_slice_spare-final,bench_range_error_reads,226
jpp_slice_spare-final,cell_area_um2,14032.9
jpp_slice_spare-final,core_area_um2,50999.7
jpp_slice_spare-final,die_area_um2,53011.5
jpp_slice_spare-final,excepted_endpoints,0
jpp_slice_spare-final,exceptions,3
jpp_slice_spare-final,hold_slack_ns,0.007832
jpp_slice_spare-final,period_ns,0.9375
jpp_slice_spare-final,power_mw,98.5363
jpp_slice_spare-final,setup_slack_ns,0.020898
jpp_slice_spare-final,synth_cells,85527
jpp_slice_spare-final,timed_endpoints,65170
jpp_slice_spare-final,wire_length_um,1.09795e+06
