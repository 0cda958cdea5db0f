# Top level, functional mode

# Core clock
create_clock -name clk_core -period 8.696 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register port clock
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Test clock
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
# The test clock muxes pass the functional clocks and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Partition event kinds
# A partition sends only descriptor and PRI events, so bit 1 of its event kind is tied low inside the block.
set_case_analysis 0 [get_pins {u_part*/evt_kind[1]}]

# Port environment
set_max_fanout 8 [current_design]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Frame stream
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set frame_inputs [get_ports {frm_tdata[*] frm_tvalid}]
set_input_delay {*}$core_outside -max 3.5 $frame_inputs
set_input_delay {*}$core_outside -min 0.0 $frame_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports frm_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports frm_tready]

# Report stream
set_input_delay {*}$core_outside -max 4.3 [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$core_outside -max 4.3 [get_ports {rpt_tdata[*] rpt_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_tdata[*] rpt_tvalid}]

# Register port
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 18.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# JTAG
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 22.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 22.0 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in its domain.
# Bound the port to the synchronizer by one core period and drop hold, since the port has no clock.
set_max_delay 8.696 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n trst_n}]

# Scan ports
set_input_delay {*}$tck_outside -max 22.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {scan_in[*]}]
# A chain's first flop on clk_core takes its scan input as a crossing from tck, which is never captured while
# scan_en is low. Bound the path by the port's 22 ns budget and one core period, and drop hold.
set_max_delay 30.696 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_core]
# The last flop of a chain drives its scan output whatever its clock, and no functional value passes.
# Bound the output by one core period in place of a tck budget, and drop hold.
set_max_delay 8.696 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Register bridge
# The request toggle and its held address and data cross from clk_reg, and the acknowledge toggle and read
# data return. The held words settle within one core period, ahead of the toggle's two-flop synchronizer,
# and the clocks have no phase relation, so hold is dropped. The bridge's two reset synchronizers take their
# inputs across the same pair of clocks and are bounded with them, and one scan chain's stitch crosses from
# clk_core to clk_reg behind its lockup latch, where scan_en low leaves it uncaptured.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# BIST control and status
# The run and select levels cross from tck and the done and fail levels return, each through a two-flop
# synchronizer, and status is read only after done. Bound them by one core period and drop hold. The bound
# from tck also reaches the scan inputs' first flops on clk_core, which keep the scan-input bound above since a
# port's exception outranks a clock's, and one scan chain's stitch from a lockup latch on tck, where scan_en low
# leaves it uncaptured.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
