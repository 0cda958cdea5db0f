# Partition, scan shift

# Test clock
# The top feeds tck to the partition's clock pin through its test clock mux and root gate.
create_clock -name tck -period 50.0 [get_ports clk_core]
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

# Port environment
set_max_fanout 8 [current_design]
set_load 0.010 [all_outputs]
if {[info exists ::block_views] && $::block_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk_core]]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets
# The top holds its scan ports to 22 ns of the 50 ns test period, and its chain registers stand beside the
# partition pins. The period less setup uncertainty, 48.5 ns, is split evenly, so 24 ns lies outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max 24.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 24.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
