# Partition views for the top

source flow/common.tcl
read_db $build/place.odb
file mkdir $build/views

# Write the layout view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rdet_part.lef
}

# Write this corner's timing view
# The SDC leaves the clock port undriven here, so that no arc counts the driver in.
set ::block_views 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rdet_part_$corner -cell_name rdet_part $build/views/rdet_part_$corner.lib
