# Partition power grid

source flow/common.tcl
read_db $build/scan.odb

# Join cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $grid_pin_layer -width 2.2 -pitch 75.6 -offset 13.6

# Run Metal5 straps over the rows, each in the gap between two rails
# A strap that comes near a rail takes away that rail's via stacks to TopMetal1, and pdngen then stops
# (PDN-0179), so the straps stay narrow and centred between rails.
set rail_gap_centre [expr {$core_margin_y + 5 * 3.78 + 1.89}]
add_pdn_stripe -grid core -layer $grid_strap_layer -width $row_strap_width -pitch 75.6 \
  -offset [expr {$rail_gap_centre - $core_margin_y - $row_strap_width / 2}] \
  -spacing [expr {9 * 3.78 - $row_strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $grid_pin_layer]
add_pdn_connect -grid core -layers [list $grid_strap_layer $grid_pin_layer]

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells $sram_macros -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer $grid_strap_layer -width 1.6 -pitch 15.12 -offset 4.0
add_pdn_connect -grid macros -layers [list Metal4 $grid_strap_layer]
add_pdn_connect -grid macros -layers [list $grid_strap_layer $grid_pin_layer]

pdngen

# Check both rails
# Cells are not legal yet, so only the grid and the macros are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
