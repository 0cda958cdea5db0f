# Repair and detailed placement

source flow/common.tcl
read_db $build/global_place.odb
read_sdc $sdc_func
set_max_transition $max_data_transition [current_design]

# Free scan_en, so that repair buffers its tree and later hold repair sees the shift paths
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout
# Free test_mode meanwhile, so that its port gets a buffer and its net to the clock muxes, root gates and
# partitions is buffered too. The margins leave room for the antenna diodes that routing adds.
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
report_design_area

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup paths, then legalize again
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/place.odb
