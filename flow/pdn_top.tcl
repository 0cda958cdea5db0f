# Top power grid

source flow/common.tcl
read_db $build/scan.odb

# Join cell, macro and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place TopMetal2 pairs so that a VDD strap runs through each row of taps
# The taps sit at the centres of a 3 x 2 tiling, at a quarter and three quarters of the height,
# and VSS runs one strap pitch above VDD. Twenty pairs span the half height between the two rows, so every
# TopMetal1 piece between the spine's macros reaches both rails.
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pair_pitch [expr {round($die_height / 2 / 20 * 100) / 100.0}]
set strap_width 6.0
set tap_row [expr {$die_height / 4}]
set offset [expr {round(fmod($tap_row - $core_y0, $pair_pitch) * 100) / 100.0}]
set spacing [expr {floor(($pair_pitch / 2 - $strap_width) * 100) / 100.0}]

# Build the core grid with supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $spacing -pitch $pair_pitch -offset $offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 pins from TopMetal2
define_pdn_grid -name partitions -macro -cells rdet_part -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells $sram_macros -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer Metal5 -width 1.6 -pitch 15.12 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Report the taps
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach row [list 1 3] {
  foreach column [list 1 3 5] {
    set x [expr {$die_width * $column / 6}]
    set y [expr {$die_height * $row / 4}]
    puts [format "grid: tap VDD at %.2f %.2f, VSS at %.2f %.2f on TopMetal2" $x $y $x [expr {$y + $pair_pitch / 2}]]
  }
}

# Check both rails
# Cells are not legal yet, so only the grid, the macros and the partitions are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
