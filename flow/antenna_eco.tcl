# Antenna repair on the routed database

source flow/common.tcl
source flow/diode_place.tcl
read_db $build/eco.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Keep the database when the router's check finds nothing
# The routed repair's stricter rounds route again after that check's last round, and a new route can put a
# net back over its ratio, a partition input on an upper metal layer among them, so the check is made once
# more here.
set violations [check_antennas]
if {$violations == 0} {
  puts "antenna: no violation left by the routed repair"
  write_db $build/antenna.odb
  exit
}
puts "antenna: the routed repair left violations, repaired here"

# Place diodes on the routed wires
remove_fillers
repair_antennas_aligned

# Unroute every signal net, keeping the guides
# The detailed router stops on off-grid pin access jogs that it reads back from a routed database
# (DRT-1010), so the whole design is routed again along the same guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $build/antenna_drc.rpt -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# Alternate the router's rounds and the stricter ones until neither adds a diode
set pass 0
while {$pass < 4} {
  set round 0
  while {[check_antennas] && $round < 5} {
    repair_antennas_aligned
    detailed_route {*}$route_args
    incr round
  }
  if {[strict_antenna_repair $build/strict_probe] == 0} {
    break
  }
  detailed_route {*}$route_args
  incr pass
}
check_antennas -report_file $build/antenna.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect

report_design_area
write_db $build/antenna.odb
