# Deliberate test fault: partition 1 moved 10 um north, which widens its channel to partition 0 past 30 um.
# Run PHYSICAL_FAULT=tests/faults/physical_channel_wide.tcl PHYSICAL_EXPECT_FAIL="channel u_part0 to u_part1"
# openroad -no_init -exit -db build/flow/top/place.odb scripts/physical_report.tcl to see the check fail.

set partition [[ord::get_db_block] findInst u_part1]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation $x [expr {$y + [ord::microns_to_dbu 10.0]}]
