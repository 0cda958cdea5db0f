name,figure,value
rdet_part,bench_frame_cycles,12
rdet_part,bench_idle_end_ns,491837
rdet_part,bench_idle_start_ns,248349
rdet_part,bench_partial_end_ns,460423
rdet_part,bench_partial_start_ns,23084
rdet_part,bench_reg_access_cycles,8
rdet_part,bench_workload_end_ns,1.31621e+06
rdet_part,bench_workload_start_ns,23084
rdet_part,cell_area_um2,553586
rdet_part,core_area_um2,1.4756e+06
rdet_part,die_area_um2,1.5173e+06
rdet_part,excepted_endpoints,0
rdet_part,exceptions,7
rdet_part,hold_slack_ns,0.045527
rdet_part,period_ns,8.696
rdet_part,power_mw,16.9648
rdet_part,setup_slack_ns,0.248405
rdet_part,synth_cells,26111
rdet_part,timed_endpoints,40506
rdet_part,wire_length_um,1.79942e+06
