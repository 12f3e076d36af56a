name,figure,value
jdu_slice,bench_idle_end_ns,5218
jdu_slice,bench_idle_start_ns,4106
jdu_slice,bench_ingress_issue_cycles,10
jdu_slice,bench_load_end_ns,4012
jdu_slice,bench_load_start_ns,246
jdu_slice,bench_peak_issues_per_kcycle,2000
jdu_slice,bench_slice_ops_per_kcycle,1000
jdu_slice,cell_area_um2,3570.57
jdu_slice,core_area_um2,8131.27
jdu_slice,die_area_um2,8525.51
jdu_slice,excepted_endpoints,0
jdu_slice,exceptions,2
jdu_slice,hold_slack_ns,0.010653
jdu_slice,period_ns,1.111
jdu_slice,power_mw,16.7774
jdu_slice,setup_slack_ns,0.018632
jdu_slice,synth_cells,14555
jdu_slice,timed_endpoints,28136
jdu_slice,wire_length_um,134967
jdu_top,bench_idle_end_ns,5218
jdu_top,bench_idle_start_ns,4106
jdu_top,bench_ingress_issue_cycles,10
jdu_top,bench_load_end_ns,4012
jdu_top,bench_load_start_ns,246
jdu_top,bench_peak_issues_per_kcycle,2000
jdu_top,bench_slice_ops_per_kcycle,1000
jdu_top,cell_area_um2,5912.47
jdu_top,core_area_um2,63030.1
jdu_top,die_area_um2,64316.9
jdu_top,excepted_endpoints,256
jdu_top,exceptions,8
jdu_top,hold_slack_ns,0.013032
jdu_top,max_delays_ns,1.111
jdu_top,period_ns,1.111
jdu_top,power_mw,100.107
jdu_top,setup_slack_ns,0.017796
jdu_top,synth_cells,26981
jdu_top,timed_endpoints,35676
jdu_top,wire_length_um,959997
