# Top clock structure around the tree builder
# The partitions' root gates and the top's own registers hang below root buffers of their own after the test
# clock mux. Once the tree is built, the earlier of the two is delayed, so that the partitions' registers,
# behind their insertion delay, and the top's registers are clocked together. The TAP's registers hang below a
# third root buffer, delayed to the muxed tree's latency for shift.

# Find a master by name in any library
proc clock_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

# Put a buffer on a net, driving the loads that the filter keeps
proc split_clock_net {net name keep} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [clock_master $::clock_root_buffer] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  set moved 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [{*}$keep $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $out
    incr moved
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out

  # Stand the buffer at its loads' centre
  $buffer setLocation [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]
  $buffer setPlacementStatus PLACED
  puts "clock: $name drives $moved loads of [$net getName]"
  return $buffer
}

# Tell the clock pins of partitions' root gates and of the test clock muxes
proc is_root_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm GCLK] getNet]
  foreach sink [$out getITerms] {
    if {[[[$sink getInst] getMaster] getName] eq "rdet_part"} {
      return 1
    }
  }
  return 0
}
proc is_not_root_gate {iterm} {
  return [expr {![is_root_gate $iterm]}]
}
proc is_clock_mux {iterm} {
  return [string match *_clock_mux.u_cell [[$iterm getInst] getName]]
}

# Split the roots ahead of the tree builder
proc split_clock_roots {} {
  set block [ord::get_db_block]
  set core_net [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
  set ::top_clock_root [split_clock_net $core_net top_clock_root is_root_gate]
  set ::partition_clock_root [split_clock_net $core_net partition_clock_root is_not_root_gate]
  set ::tap_clock_root [split_clock_net [[$block findBTerm tck] getNet] tap_clock_root is_clock_mux]
}

# Mean clock arrival at a set of clock pins, in ns, at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers below a net, through buffers, inverters and gates
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] ||
        [string match sg13g2_*lgcp* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$out getNet]]
        }
      }
    } elseif {[$master isSequential]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Add buffers behind a root buffer until its registers' mean arrival reaches a target
proc delay_clock_root {root pins target} {
  set block [ord::get_db_block]
  set count 0
  while {[mean_arrival $pins] < $target && $count < 60} {
    set out [[$root findITerm X] getNet]
    set buffer [odb::dbInst_create $block [clock_master $::clock_delay_buffer] "[$root getName]_delay_$count"]
    set net [odb::dbNet_create $block "[$root getName]_delay_${count}_net"]
    $net setSigType CLOCK
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $out
    [$buffer findITerm X] connect $net
    lassign [$root getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock: %d buffers behind %s, mean arrival %.3f ns against %.3f ns" $count [$root getName] \
    [mean_arrival $pins] $target]
}
