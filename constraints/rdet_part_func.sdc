# Partition, functional mode

# Core clock
create_clock -name clk_core -period 8.696 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
# The clock port keeps its driver except in the block's own timing views, which would count it into every arc.
set_max_fanout 8 [current_design]
set_load 0.010 [all_outputs]
if {[info exists ::block_views] && $::block_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk_core]]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets
# Every partition port is registered on both sides, and the top's fan-out and event registers stand beside the pins.
# The core period less setup uncertainty, 8.436 ns, is split evenly between the two levels, so 4.2 ns lies outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max 4.2 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.2 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
