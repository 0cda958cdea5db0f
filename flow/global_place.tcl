# Global placement and scan stitching

source flow/common.tcl
read_db $build/pdn.odb
read_sdc $sdc_func

# Free scan_en, so that repair buffers its tree and later hold repair sees the shift paths
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Spread the cells
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the chains by location
source flow/stitch.tcl
global_connect

# Check the constraints and the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place.odb
