# Synthesis cell count

source flow/common.tcl
read_verilog $build/synth.v
link_design $design

# Count cells by kind, buffers apart
set counts [dict create logic 0 buffer 0 flop 0 gated 0 gate 0 tie 0 macro 0]
set area 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set cell [get_lib_cells */$master]
  if {[string match RM_IHPSG13_* $master] || $master eq "rdet_part"} {
    dict incr counts macro
    continue
  }
  set kind logic
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_(s?dfr|dl)} $master]} {
    set kind flop
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    set kind gate
  } elseif {[regexp {^sg13g2_tie} $master]} {
    set kind tie
  }
  dict incr counts $kind
  if {$kind ne "buffer"} {
    set area [expr {$area + [get_property $cell area]}]
  }
}

# Count flops behind a clock gate
foreach flop [get_cells -filter "ref_name =~ sg13g2_*dfr*"] {
  set clock_net [get_nets -of_objects [get_pins -of_objects $flop -filter "name == CLK"]]
  set drivers [get_pins -of_objects $clock_net -filter "direction == output"]
  foreach driver $drivers {
    if {[string match "sg13g2_*lgcp*" [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict incr counts gated
      break
    }
  }
}

set cells [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts gate] + [dict get $counts tie]}]
puts [format "synth %s cells %d (without %d buffers), area %.0f um2" $design $cells [dict get $counts buffer] $area]
puts [format "synth %s flops %d, clock gates %d, flops behind a gate %d (%.1f%%)" $design \
  [dict get $counts flop] [dict get $counts gate] [dict get $counts gated] \
  [expr {100.0 * [dict get $counts gated] / max(1, [dict get $counts flop])}]]
puts [format "synth %s macros and blocks %d" $design [dict get $counts macro]]
