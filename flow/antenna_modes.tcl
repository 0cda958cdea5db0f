# Hold after the antenna repair, one mode a session

source flow/common.tcl
source flow/diode_place.tcl
set mode $::env(MODE)
read_db $build/antenna.odb
set ::clock_tree_built 1

# Time the antenna stage's wires in this mode
extract_routed $build/antenna_$mode
read_routed $build/antenna_$mode
read_sdc constraints/rdet_${level}_$mode.sdc
set_max_transition $max_data_transition [current_design]
read_routed $build/antenna_$mode
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
puts "antenna_modes: $mode on the antenna stage's database"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end

# Leave the database as it is when the mode's hold clears the guard
# The routed repair's mode sessions repair a miss only, so they can leave a path a picosecond or two above
# zero, and the antenna stage's new route can push such a path below it, a test input to the TAP's shift
# register at the fast corner among them. Here a path within 0.02 ns of zero is repaired too, to the hold
# margin, which is well above what one more route moves a path.
set hold_guard 0.02
set hold [sta::worst_slack -min]
if {$hold >= $hold_guard} {
  puts "antenna_modes: $mode hold [format %.4f $hold] ns clears the guard, nothing to repair"
  exit
}
puts "antenna_modes: $mode hold [format %.4f $hold] ns is under the guard of $hold_guard ns, repaired here"

# Note each cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair hold at the slow and fast corners
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Count the nets of new, resized or moved cells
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
puts "antenna_modes: [dict size $touched] nets touched by the repair"
global_route -end_incremental -congestion_report_file $build/antenna_${mode}_congestion.rpt

# Unroute every signal net and route it again along its guides, then alternate the router's antenna
# rounds and the stricter ones until neither adds a diode
# The detailed router stops on pin access jogs read back from a routed database (DRT-1010).
proc route_with_antenna_rounds {route_args probe} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
  set pass 0
  while {$pass < 4} {
    set round 0
    while {[check_antennas] && $round < 5} {
      repair_antennas_aligned
      detailed_route {*}$route_args
      incr round
    }
    if {[strict_antenna_repair $probe] == 0} {
      break
    }
    detailed_route {*}$route_args
    incr pass
  }
}

set route_args [list -output_drc $build/antenna_${mode}_drc.rpt -or_seed 42 -verbose 1]
route_with_antenna_rounds $route_args $build/strict_probe

# Fill, and legalize and route again where cells overlap
# A mode's repair, its route and the antenna rounds can leave cells overlapping that only a placement check
# after the fill finds, so the check is made before the fill too, to tell the two cases apart.
set legal_round 0
while {1} {
  if {[catch {check_placement -verbose} message]} {
    puts "antenna_modes: placement check before the fill failed: $message"
  }
  check_antennas -report_file $build/antenna.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  if {![catch {check_placement -verbose} message]} {
    break
  }
  incr legal_round
  if {$legal_round > 2} {
    error "antenna_modes: cells still overlap after [expr {$legal_round - 1}] legalizations"
  }
  puts "antenna_modes: placement check failed ($message), legalized and routed again"
  remove_fillers
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  route_with_antenna_rounds $route_args $build/strict_probe
}
global_connect

# Save, then report the mode's timing on the new wires
# Extraction drops the routed min-area patches, so the database is written before it. A second
# extraction in one session can read a new route slower than sign-off does, so these figures are a guide.
report_design_area
write_db $build/antenna.odb
extract_routed $build/antenna_$mode
read_routed $build/antenna_$mode
report_worst_slack -max
report_worst_slack -min
report_tns -min
