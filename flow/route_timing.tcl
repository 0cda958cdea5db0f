# Timing of a level's final route, one mode a session

source flow/common.tcl
set mode $::env(MODE)
read_db $final_db
set ::clock_tree_built 1

# Time the final wires at the slow and fast corners
# TIMING_SDC names other constraints for the mode, to show the stage failing on a planted fault.
set sdc constraints/rdet_${level}_$mode.sdc
if {[info exists ::env(TIMING_SDC)]} {
  set sdc $::env(TIMING_SDC)
}
extract_routed $build/route_timing_$mode
read_routed $build/route_timing_$mode
read_sdc $sdc
read_routed $build/route_timing_$mode
puts "route_timing: $level $mode on [file tail $final_db] with $sdc"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 4

# Fail on any miss, since no later stage of the flow repairs it
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figures "setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"
if {$setup < 0 || $hold < 0} {
  puts "route_timing: $level $mode FAIL, $figures"
  exit 1
}
puts "route_timing: $level $mode PASS, $figures"
