name,figure,value
kce_home,bench_checks_per_ns,4.2017
kce_home,bench_cycles,2941
kce_home,bench_hit_latency_cycles,8
kce_home,bench_idle_end_ns,2772.7
kce_home,bench_idle_start_ns,1725.5
kce_home,bench_invalidate_latency_cycles,6
kce_home,bench_load_end_ns,1716.93
kce_home,bench_load_start_ns,623.084
kce_home,bench_random_checks_per_ns,2.7114
kce_home,cell_area_um2,1554.32
kce_home,core_area_um2,12923.9
kce_home,die_area_um2,13588.7
kce_home,excepted_endpoints,0
kce_home,exceptions,2
kce_home,hold_slack_ns,0.007096
kce_home,period_ns,0.952
kce_home,power_mw,16.2102
kce_home,setup_slack_ns,0.0018
kce_home,synth_cells,7589
kce_home,timed_endpoints,9414
kce_home,wire_length_um,221318
kce_pipe,bench_checks_per_ns,4.2017
kce_pipe,bench_cycles,2941
kce_pipe,bench_hit_latency_cycles,8
kce_pipe,bench_idle_end_ns,2772.7
kce_pipe,bench_idle_start_ns,1725.5
kce_pipe,bench_invalidate_latency_cycles,6
kce_pipe,bench_load_end_ns,1716.93
kce_pipe,bench_load_start_ns,623.084
kce_pipe,bench_random_checks_per_ns,2.7114
kce_pipe,cell_area_um2,3992.38
kce_pipe,core_area_um2,8931.88
kce_pipe,die_area_um2,9345.14
kce_pipe,excepted_endpoints,0
kce_pipe,exceptions,2
kce_pipe,hold_slack_ns,0.0064
kce_pipe,period_ns,0.952
kce_pipe,power_mw,40.5247
kce_pipe,setup_slack_ns,0.001335
kce_pipe,synth_cells,20001
kce_pipe,timed_endpoints,25194
kce_pipe,wire_length_um,185202
kce_top,bench_checks_per_ns,4.2017
kce_top,bench_cycles,2941
kce_top,bench_hit_latency_cycles,8
kce_top,bench_idle_end_ns,2772.7
kce_top,bench_idle_start_ns,1725.5
kce_top,bench_invalidate_latency_cycles,6
kce_top,bench_load_end_ns,1716.93
kce_top,bench_load_start_ns,623.084
kce_top,bench_random_checks_per_ns,2.7114
kce_top,cell_area_um2,4910.11
kce_top,core_area_um2,100586
kce_top,die_area_um2,102094
kce_top,excepted_endpoints,128
kce_top,exceptions,5
kce_top,hold_slack_ns,0.00488
kce_top,max_delays_ns,0.5
kce_top,period_ns,0.952
kce_top,power_mw,186.3
kce_top,setup_slack_ns,0.005069
kce_top,synth_cells,21766
kce_top,timed_endpoints,23510
kce_top,wire_length_um,608608
