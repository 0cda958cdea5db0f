# Top settings

set design rdet_top
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc_func constraints/rdet_top_func.sdc

# Floorplan
# Two partitions a side of a 500 um spine, a channel of seven rows between each pair (26.46 um,
# inside the 30 um limit) and a margin below them for the register port. The margin is 22 rows (83.16 um),
# which makes the die 3:2. Its rows widen the spine's foot, where the stream pins, the input and
# output registers and the register port's nets meet.
set core_margin_x 9.60
set core_margin_y 7.56
set spine_width 499.20
set channel_height 26.46
set register_margin 83.16
set partitions {u_part0 MX south west u_part1 R0 north west u_part2 MY north east u_part3 R180 south east}
set dwell_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set queue_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_channel 40.32
set macro_halo 20.0

# Pins
set stream_layers {Metal2 Metal4}
set west_layer Metal3

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
# The TAP's registers, its falling-edge tdo register among them, and every synchronizer's first stage stay out
# of the chains.
set scan_chains {8 9}
set scan_exclude {u_tap.* tdo_reg *.first_reg}

# Grid
set grid_pin_layer TopMetal2

# Placement
# Data transitions are held to 1 ns, about 12% of the core period, well inside Liberty's 2.5 ns table
# range, where delays grow steeply and noise margins shrink.
set max_data_transition 1.0
# The antenna rounds after the routed repair add diodes to long nets, so the top keeps wider margins
set slew_margin 50
set cap_margin 50
set place_density 0.55
# Delay cells stay free for hold repair, since the top's gated branches leave up to a nanosecond of skew
# Every stage here follows scan insertion, so the scan flops in use (sg13g2_sdfrbpq_1, _2) are left free
# for the resizer, which then sizes a flop with a heavy load (run 07: a tap register's Q at 121 fF and
# 0.80 ns on the partition's worst path).
set dont_use_cells {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree and repair
# Leaves in the spine span long wires, so the weakest clock buffer is left out to keep clock slew low
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# Placement and the tree time estimated wires, which read the spine's long enable paths faster than the
# routed extraction, so the repairs before routing aim 0.6 ns above zero
set setup_margin 0.6
# The routed repair's timing and sign-off's agree within this tolerance on the same endpoints
set signoff_tolerance 0.05
# Stages whose setup repair gets a second call when the first stops short of the margin
set setup_second_pass {eco}
set hold_modes {shift mbist}
set hold_margin 0.08
set eco_design_on_estimate 1

# Global routing: crowding Metal2 slows the detailed router
# The spine's middle, where the clock gates and their trees meet, overflowed after the repair with Metal2
# and Metal3 held to 35% and 50% of their tracks, so the top keeps 40% of Metal2. The spine's foot, where
# the frame stream's pins meet their hold buffers and input buffers, overflowed horizontally by 1 to 4
# tracks after the antenna repair with 60% of Metal3 and 85% of Metal5 (Metal5 at 9% use over the
# whole top), so the top keeps 75% of Metal3 and 95% of Metal5.
set layer_adjustments {Metal2 0.6 Metal3 0.25 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}

# Clock roots: the tree builder leaves the partitions' insertion delay to the flow
set cts_options {-no_insertion_delay}
set clock_root_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_2
set clock_balance_percentile 0.9
set clock_delay_guess 0.10
set clock_delay_stage 0.07
# A leaf buffer drives its clock pins over at most 100 um, which keeps their slew under the 150 ps limit
# at the slow corner, where slews are about half as long again as at the typical corner that the limit binds
set clock_leaf_buffer sg13g2_buf_4
set clock_leaf_reach 100.0
set clock_leaf_tile 100.0
