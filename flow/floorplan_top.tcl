# Top floorplan

source flow/common.tcl
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_func

# Size the die around two partition columns and the spine
set partition_master [[ord::get_db] findMaster rdet_part]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set core_width [expr {2 * $partition_width + $spine_width}]
set core_height [expr {$register_margin + 2 * $partition_height + $channel_height}]
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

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

# Place the partitions round the spine, each with its pins towards it
set spine_x0 [expr {$core_margin_x + $partition_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set south_y [expr {$core_margin_y + $register_margin}]
set north_y [expr {$south_y + $partition_height + $channel_height}]
foreach {name orient row column} $partitions {
  set x [expr {$column eq "west" ? $core_margin_x : $spine_x1}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Keep the placer out of the channels between partitions, which carry routing and repeaters only
# Cells that the placer had put into the east channel crowded the mouths of partitions 2 and 3 and
# overflowed global routing. The west channel's first 100 um stay open for the tdo register.
set channel_y0 [expr {$south_y + $partition_height}]
set channel_y1 [expr {$channel_y0 + $channel_height}]
create_blockage -soft -region [list [expr {$core_margin_x + 100.0}] $channel_y0 $spine_x0 $channel_y1]
create_blockage -soft -region [list $spine_x1 $channel_y0 $core_x1 $channel_y1]

# Stack the top macros at the spine's north end, pins facing south
set block [ord::get_db_block]
set macro_x [expr {($spine_x0 + $spine_x1) / 2}]
set top_y $core_y1
foreach macro [list $dwell_macro $queue_macro] {
  set inst [lindex [get_cells -filter "ref_name == $macro"] 0]
  set master [[$block findInst [get_full_name $inst]] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$top_y - $height}]
  place_macro -macro_name [get_full_name $inst] -location [list [expr {$macro_x - $width / 2}] $y] -orientation R0
  set top_y [expr {$y - $macro_channel}]

  # Keep cells out of a halo round the macro
  create_blockage -region [list [expr {$macro_x - $width / 2 - $macro_halo}] [expr {$y - $macro_halo}] \
    [expr {$macro_x + $width / 2 + $macro_halo}] [expr {$y + $height}]]
}

# Leave the channels' rows for repeaters
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Put the streams on the spine's foot in channel order, the core clock between them
set south_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend south_pins "frm_tdata\[$bit\]"
}
lappend south_pins frm_tvalid frm_tready clk_core rst_core_n
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south_pins "rpt_tdata\[$bit\]"
}
lappend south_pins rpt_tvalid rpt_tready

set_io_pin_constraint -region bottom:$spine_x0-$spine_x1 -pin_names $south_pins

# Put the register port at the south end of the west edge, below partition 0
set register_pins [get_ports {clk_reg rst_reg_n reg_*}]
set_io_pin_constraint -region left:$core_margin_y-[expr {$south_y - 2}] -pin_names $register_pins

# Put JTAG and scan at the mouth of the channel between partitions 0 and 1
set test_pins [get_ports {tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region left:[expr {$channel_y0 + 2}]-[expr {$channel_y0 + $channel_height - 2}] -pin_names $test_pins

place_pins -hor_layers $west_layer -ver_layers $stream_layers -min_distance 1 -min_distance_in_tracks

# Order the stream pins three tracks apart, alternating Metal2 and Metal4, centred on the spine
# This comes after place_pins, which spreads each region's pins by wire length alone.
set pitch [expr {3 * $track_pitch_x}]
set x [expr {($spine_x0 + $spine_x1 - $pitch * ([llength $south_pins] - 1)) / 2}]
set index 0
foreach pin $south_pins {
  place_pin -pin_name $pin -layer [lindex $stream_layers [expr {$index % 2}]] -location [list $x 0] \
    -pin_size {0.3 0.8} -force_to_die_boundary -placed_status
  set x [expr {$x + $pitch}]
  incr index
}

# Report and save
report_design_area
write_db $build/floorplan.odb
