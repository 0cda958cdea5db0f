# Top level, scan shift

# Test clock
# The test clock muxes put tck on every register, and the TAP runs on tck directly.
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift holds test mode and scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Partition event kinds
# A partition sends only descriptor and PRI events, so bit 1 of its event kind is tied low inside the block.
set_case_analysis 0 [get_pins {u_part*/evt_kind[1]}]

# Port environment
set_max_fanout 8 [current_design]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
# Every port other than the clock, the resets and the held test controls is timed against tck.
source /opt/signoff/sdc.tcl
set tck_outside [at_mean_arrival tck]
set inputs [delete_from_list [all_inputs] [get_ports {tck test_mode scan_en rst_core_n rst_reg_n trst_n}]]
set_input_delay {*}$tck_outside -max 22.0 $inputs
set_input_delay {*}$tck_outside -min 0.0 $inputs
set_output_delay {*}$tck_outside -max 22.0 [all_outputs]
set_output_delay {*}$tck_outside -min 0.0 [all_outputs]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer on tck.
# Bound the port to the synchronizer by one core period and drop hold, since the port has no clock.
# Test mode bypasses the reset synchronizers, so in this mode the bound reaches every register's reset pin
# and the partitions' reset pins directly; the resets are held inactive while the chains shift.
set_max_delay 8.696 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n trst_n}]
