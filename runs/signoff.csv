name,figure,value
jpp_slice-base,bench_cycles,10210
jpp_slice-base,bench_cycles_per_record,3
jpp_slice-base,bench_idle_end_ns,9558.11
jpp_slice-base,bench_idle_start_ns,7638.11
jpp_slice-base,bench_latency_cycles,26
jpp_slice-base,bench_load_end_ns,7630.14
jpp_slice-base,bench_load_start_ns,1152.95
jpp_slice-base,cell_area_um2,13231.8
jpp_slice-base,core_area_um2,50999.7
jpp_slice-base,die_area_um2,53011.5
jpp_slice-base,excepted_endpoints,0
jpp_slice-base,exceptions,3
jpp_slice-base,hold_slack_ns,0.007259
jpp_slice-base,period_ns,0.9375
jpp_slice-base,power_mw,142.902
jpp_slice-base,setup_slack_ns,0.015023
jpp_slice-base,synth_cells,72982
jpp_slice-base,timed_endpoints,60736
jpp_slice-base,wire_length_um,989745
jpp_slice-final,bench_cycles,10210
jpp_slice-final,bench_cycles_per_record,3
jpp_slice-final,bench_idle_end_ns,9558.11
jpp_slice-final,bench_idle_start_ns,7638.11
jpp_slice-final,bench_latency_cycles,26
jpp_slice-final,bench_load_end_ns,7630.14
jpp_slice-final,bench_load_start_ns,1152.95
jpp_slice-final,cell_area_um2,14254.8
jpp_slice-final,core_area_um2,50999.7
jpp_slice-final,die_area_um2,53011.5
jpp_slice-final,excepted_endpoints,0
jpp_slice-final,exceptions,3
jpp_slice-final,hold_slack_ns,0.007503
jpp_slice-final,period_ns,0.9375
jpp_slice-final,power_mw,148.203
jpp_slice-final,setup_slack_ns,0.012091
jpp_slice-final,synth_cells,81013
jpp_slice-final,timed_endpoints,65050
jpp_slice-final,wire_length_um,1.07339e+06
