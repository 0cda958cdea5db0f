# Repair on the routed database with extracted parasitics, then route the touched nets again

source flow/common.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Time the routed wires
# Sign-off reads the extraction at its largest RC, so the repair margins stay on.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, load and hold with the routed parasitics
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Unroute every net of a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets unrouted for the repair"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Route the touched nets, then fill and join the supplies again
detailed_route -output_drc $build/eco_drc.rpt -or_seed 42 -verbose 1
check_antennas -report_file $build/eco_antennas.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect

report_design_area
write_db $build/eco.odb
write_def $build/final.def
write_verilog $build/final.v
