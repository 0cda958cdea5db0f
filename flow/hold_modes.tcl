# Hold repair in one test mode
# A session holds one mode's constraints, so each test mode named in the settings gets a session of its own
# after the stage's functional repair. It reads and rewrites the stage's database.

source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/rdet_${level}_$mode.sdc
set_max_transition $max_data_transition [current_design]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Report the mode's hold before repair
puts "hold_modes: $mode after $stage"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end

# Repair hold at the slow and fast corners, keeping this mode's setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Report and save
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_design_area
write_db $build/$stage.odb
