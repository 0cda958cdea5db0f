name,figure,value
rdet_part,bench_frame_cycles,12
rdet_part,bench_idle_end_ns,491837
rdet_part,bench_idle_start_ns,248349
rdet_part,bench_partial_end_ns,460423
rdet_part,bench_partial_start_ns,23084
rdet_part,bench_reg_access_cycles,8
rdet_part,bench_workload_end_ns,1.31621e+06
rdet_part,bench_workload_start_ns,23084
rdet_part,cell_area_um2,555733
rdet_part,core_area_um2,1.4756e+06
rdet_part,die_area_um2,1.5173e+06
rdet_part,excepted_endpoints,0
rdet_part,exceptions,7
rdet_part,hold_slack_ns,0.079775
rdet_part,period_ns,8.696
rdet_part,power_mw,16.3344
rdet_part,setup_slack_ns,0.431962
rdet_part,synth_cells,30941
rdet_part,timed_endpoints,39882
rdet_part,wire_length_um,1.79398e+06
rdet_top,bench_frame_cycles,12
rdet_top,bench_idle_end_ns,491837
rdet_top,bench_idle_start_ns,248349
rdet_top,bench_partial_end_ns,460423
rdet_top,bench_partial_start_ns,23084
rdet_top,bench_reg_access_cycles,8
rdet_top,bench_workload_end_ns,1.31621e+06
rdet_top,bench_workload_start_ns,23084
rdet_top,cell_area_um2,611859
rdet_top,core_area_um2,7.49759e+06
rdet_top,die_area_um2,7.59152e+06
rdet_top,die_aspect,1.50076
rdet_top,excepted_endpoints,11876
rdet_top,exceptions,40
rdet_top,hold_slack_ns,0.059652
rdet_top,max_delays_ns,39.392
rdet_top,period_ns,8.696
rdet_top,power_mw,76.2408
rdet_top,setup_slack_ns,0.401013
rdet_top,synth_cells,18020
rdet_top,timed_endpoints,48870
rdet_top,wire_length_um,2.42966e+06
