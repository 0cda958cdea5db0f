# Flops behind clock gates, flat

# Check the inputs
foreach name {TOP_NETLIST PART_NETLIST MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "gating: $name is not set"
    exit 1
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST)] {
  if {![file readable $file]} {
    puts "gating: $file not found"
    exit 1
  }
}

# Read the design in functional mode, so that the test clock muxes select the core clock
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rdet_top
read_sdc constraints/rdet_top_func.sdc

# Walk back from a clock pin to the nearest clock gate, through buffers, inverters and selected mux inputs.
# The answer is the gate instance, or "" with the reason after it.
proc driver_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set driver ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

proc gate_of {pin} {
  global gate_cache
  set name [get_full_name $pin]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  set driver [driver_of $pin]
  if {$driver eq ""} {
    set answer [list "" "port or undriven net at $name"]
  } else {
    set instance [$driver instance]
    set cell [[$instance cell] name]
    set path [get_full_name $instance]
    if {$path eq ""} {
      set answer [list "" "port [get_full_name $driver]"]
    } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
      set answer [list $path ""]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set answer [gate_of [get_pins $path/A]]
    } elseif {[regexp {^sg13g2_mux2_} $cell]} {
      set select [sta::pin_sim_logic_value [get_pins $path/S]]
      if {$select eq "0"} {
        set answer [gate_of [get_pins $path/A0]]
      } elseif {$select eq "1"} {
        set answer [gate_of [get_pins $path/A1]]
      } else {
        set answer [list "" "clock mux $path with no constant select"]
      }
    } else {
      set answer [list "" "$cell $path"]
    }
  }
  set gate_cache($name) $answer
  return $answer
}

# Count the sequential kit cells of every level, leaving out the clock gates and the SRAMs
set total 0
set gated 0
array set level_total {}
array set level_gated {}
array set reasons {}
foreach pin [concat [all_registers -clock_pins -edge_triggered] [all_registers -clock_pins -level_sensitive]] {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {![string match sg13g2_* $cell] || [regexp {gcp} $cell]} {
    continue
  }
  set path [get_full_name $instance]
  set level top
  regexp {^(u_part[0-9]+)/} $path -> level
  incr total
  incr level_total($level) 0
  incr level_gated($level) 0
  incr level_total($level)
  lassign [gate_of $pin] gate reason
  if {$gate eq ""} {
    incr reasons($reason)
    continue
  }
  incr gated

  # Count a level's own gating only where the nearest gate sits in that level
  set gate_level top
  regexp {^(u_part[0-9]+)/} $gate -> gate_level
  if {$gate_level eq $level} {
    incr level_gated($level)
  }
}
if {$total == 0} {
  puts "gating: no sequential cell found"
  exit 1
}

foreach level [lsort [array names level_total]] {
  puts [format "gating: %-8s %6d of %6d flops behind a gate of their own level (%.1f%%)" $level \
          $level_gated($level) $level_total($level) [expr {100.0 * $level_gated($level) / $level_total($level)}]]
}
set reason_count 0
foreach reason [lsort [array names reasons]] {
  if {[incr reason_count] > 10} {
    puts "gating: [expr {[array size reasons] - 10}] more clock sources"
    break
  }
  puts "gating: $reasons($reason) flops ungated, clocked from $reason"
}
set own 0
foreach level [array names level_gated] {
  incr own $level_gated($level)
}
puts [format "gating: %d of %d flops behind a gate of their own level, all levels (%.2f%%)" $own $total \
        [expr {100.0 * $own / $total}]]
puts [format "gating: %d of %d flops behind a clock gate, flat (%.2f%%)" $gated $total [expr {100.0 * $gated / $total}]]
set levels {}
foreach level [lsort [array names level_total]] {
  lappend levels "$level=$level_gated($level)/$level_total($level)"
}
puts "RESULT gated=$gated total=$total [join $levels { }]"
