# Partition settings

set design rdet_part
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sdc_func constraints/rdet_part_func.sdc

# Floorplan
# Synthesis at 6 templates: 407,000 um2 of cells without buffers and 4,317 flops. Scan adds 14.5 um2 a flop
# and the tree and repair about 17.5%, so 552,000 um2 of cells and 246,370 um2 of macros fill a 1.478 mm2 core
# to 54%.
set core_width 1409.28
set core_height 1047.06
set core_margin_x 9.60
set core_margin_y 7.56
set target_utilization 54
set macro_halo 20.0
set descriptor_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set descriptor_orient MX
set histogram_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set histogram_orient R0
set pin_side east
set pin_layer Metal3
set pin_band_um 330.0

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
# The partition has one clock, so its chains need no lockup latch.
set scan_chains {0 1}
set scan_exclude {}

# Grid
set grid_strap_layer Metal5
set grid_pin_layer TopMetal1
set row_strap_width 1.2

# Placement
# Data transitions are held to 1 ns, about 12% of the core period, well inside Liberty's 2.5 ns table
# range, where delays grow steeply and noise margins shrink.
set max_data_transition 1.0
set slew_margin 20
set cap_margin 20
set place_density 0.60
# Every stage here follows scan insertion, so the scan flops in use (sg13g2_sdfrbpq_1, _2) are left free
# for the resizer, which then sizes a flop with a heavy load (run 07: a tap register's Q at 121 fF and
# 0.80 ns on the partition's worst path).
set dont_use_cells {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree and repair
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_options {}
set setup_margin 0.05
# The routed repair's timing and sign-off's agree within this tolerance on the same endpoints
set signoff_tolerance 0.05
# Stages whose setup repair gets a second call when the first stops short of the margin
set setup_second_pass {cts grt eco}
set hold_modes {}
set hold_margin 0.08

# Global routing: crowding Metal2 slows the detailed router
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
