name,figure,value
jdu_slice,bench_idle_end_ns,5218
jdu_slice,bench_idle_start_ns,4106
jdu_slice,bench_ingress_issue_cycles,10
jdu_slice,bench_load_end_ns,4012
jdu_slice,bench_load_start_ns,246
jdu_slice,bench_peak_issues_per_kcycle,2000
jdu_slice,bench_slice_ops_per_kcycle,1000
jdu_slice,cell_area_um2,3459.82
jdu_slice,core_area_um2,7938.81
jdu_slice,die_area_um2,8328.39
jdu_slice,excepted_endpoints,0
jdu_slice,exceptions,2
jdu_slice,hold_slack_ns,0.013488
jdu_slice,period_ns,1.111
jdu_slice,power_mw,28.6934
jdu_slice,setup_slack_ns,0.016813
jdu_slice,synth_cells,13782
jdu_slice,timed_endpoints,27606
jdu_slice,wire_length_um,132793
jdu_top,bench_idle_end_ns,5218
jdu_top,bench_idle_start_ns,4106
jdu_top,bench_ingress_issue_cycles,10
jdu_top,bench_load_end_ns,4012
jdu_top,bench_load_start_ns,246
jdu_top,bench_peak_issues_per_kcycle,2000
jdu_top,bench_slice_ops_per_kcycle,1000
jdu_top,cell_area_um2,6091.68
jdu_top,core_area_um2,62047.2
jdu_top,die_area_um2,63329.3
jdu_top,excepted_endpoints,252
jdu_top,exceptions,8
jdu_top,hold_slack_ns,0.012436
jdu_top,max_delays_ns,1.111
jdu_top,period_ns,1.111
jdu_top,power_mw,173.806
jdu_top,setup_slack_ns,0.019036
jdu_top,synth_cells,27985
jdu_top,timed_endpoints,36400
jdu_top,wire_length_um,952886
