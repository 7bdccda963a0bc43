name,figure,value
jpp_slice-base,bench_cycles,10210
jpp_slice-base,bench_cycles_per_record,3
jpp_slice-base,bench_idle_end_ns,9558.11
jpp_slice-base,bench_idle_start_ns,7638.11
jpp_slice-base,bench_latency_cycles,26
jpp_slice-base,bench_load_end_ns,7630.14
jpp_slice-base,bench_load_start_ns,1152.95
jpp_slice-base,cell_area_um2,12997.3
jpp_slice-base,core_area_um2,50999.7
jpp_slice-base,die_area_um2,53011.5
jpp_slice-base,excepted_endpoints,0
jpp_slice-base,exceptions,3
jpp_slice-base,hold_slack_ns,0.005189
jpp_slice-base,period_ns,0.9375
jpp_slice-base,power_mw,140.946
jpp_slice-base,setup_slack_ns,0.018974
jpp_slice-base,synth_cells,72982
jpp_slice-base,timed_endpoints,60736
jpp_slice-base,wire_length_um,987854
