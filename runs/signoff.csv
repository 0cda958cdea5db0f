name,figure,value
rdet_part,cell_area_um2,556752
rdet_part,core_area_um2,1.4756e+06
rdet_part,die_area_um2,1.5173e+06
rdet_part,hold_slack_ns,0.078633
rdet_part,period_ns,8.696
rdet_part,power_mw,16.8343
rdet_part,setup_slack_ns,0.160088
rdet_part,synth_cells,30866
rdet_part,wire_length_um,1.81982e+06
