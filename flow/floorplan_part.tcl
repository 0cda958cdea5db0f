# Partition floorplan

source flow/common.tcl
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_func

# Size the die around the core
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Remove synthesis buffers and spread tie cells
remove_buffers
repair_tie_fanout sg13g2_stdcell_${corner_suffix}/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_${corner_suffix}/sg13g2_tiehi/L_HI

# Place the descriptor macro on the south edge, pins up
set block [ord::get_db_block]
set descriptor [lindex [get_cells -filter "ref_name == $descriptor_macro"] 0]
place_macro -macro_name [get_full_name $descriptor] \
  -location [list $core_margin_x $core_margin_y] -orientation $descriptor_orient

# Place the histogram macro on the north edge, pins down
set histogram [lindex [get_cells -filter "ref_name == $histogram_macro"] 0]
set histogram_height [ord::dbu_to_microns [[[$block findInst [get_full_name $histogram]] getMaster] getHeight]]
place_macro -macro_name [get_full_name $histogram] \
  -location [list $core_margin_x [expr {$core_y1 - $histogram_height}]] -orientation $histogram_orient

# Keep cells out of a halo round each macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin the clock in the middle of the band
set band_bottom [expr {$core_margin_y + 10.0}]
set band_top [expr {$core_margin_y + $pin_band_um}]
place_pin -pin_name clk_core -layer $pin_layer -force_to_die_boundary -placed_status \
  -location [list $die_width [expr {($band_bottom + $band_top) / 2}]] -pin_size {0.3 0.3}

# Place the signal pins in the east band nearest the top's centre line
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [get_ports *]
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Report and save
report_design_area
write_db $build/floorplan.odb
