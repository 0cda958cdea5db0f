# Scan stitching by location

set block [ord::get_db_block]
set stdcells [[ord::get_db] findLib sg13g2_stdcell]
if {$stdcells eq "NULL"} {
  set stdcells [[[lindex [[ord::get_db] getLibs] 0] getTech] getDb]
}

# Find the source of a clock pin, through gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      return [clock_root [$inst findITerm CLK]]
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      return [clock_root [$inst findITerm A]]
    }
    return [$inst getName]
  }
  return none
}

# Find a master by name in any library
proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

# Return the net on an output pin, creating one if it is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with their clock source and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [clock_root [$inst findITerm CLK]] $x $y $inst]
}

# Order them by clock source, then up and down columns from the east edge
# Columns are 40 um wide, so neighbours in a chain stay a few cells apart.
set column_dbu [ord::microns_to_dbu 40.0]
set ordered {}
foreach root [lsort -unique [lmap flop $flops {lindex $flop 0}]] {
  set columns [dict create]
  foreach flop $flops {
    lassign $flop flop_root x y inst
    if {$flop_root ne $root} {
      continue
    }
    dict lappend columns [expr {$x / $column_dbu}] [list $y $inst]
  }
  set index 0
  foreach column [lsort -integer -decreasing [dict keys $columns]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 0 [dict get $columns $column]] {
      lappend ordered [list $root [lindex $entry 1]]
    }
    incr index
  }
}

# Tell whether a flop's reset pin is driven by a tie cell
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

# Cut the order into chains of nearly equal length
set chain_count [llength $scan_chains]
set total [llength $ordered]
set tie_high [find_master sg13g2_tiehi]
set latch [find_master sg13g2_dllrq_1]
set buffer [find_master sg13g2_buf_1]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $scan_chains $k]
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_root ""
  set previous_inst ""
  set lockups 0

  # End the chain on a flop with a reset
  # The scan output follows the last flop in functional mode as well, and a flop without a reset (the
  # register bridge's held words) would leave that port unknown through reset and until its first load.
  set members [lrange $ordered $first $last]
  set end [llength $members]
  while {$end > 0 && [reset_tied [lindex $members [expr {$end - 1}] 1]]} {
    incr end -1
  }
  if {$end == 0} {
    error "scan: chain $chain has no flop with a reset to end on"
  }
  if {$end < [llength $members]} {
    set moved [lindex $members [expr {$end - 1}]]
    set members [lreplace $members [expr {$end - 1}] [expr {$end - 1}]]
    lappend members $moved
    puts "scan: chain $chain ends on [[lindex $moved 1] getName], moved past [expr {[llength $members] - $end}] flops without a reset"
  }

  # Link each flop's scan input to the previous flop's output
  foreach entry $members {
    lassign $entry root inst

    # Hold the shifted bit for half a cycle where the clock source changes
    if {$previous_inst ne "" && $root ne $previous_root} {
      set name "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $latch $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $previous_net
      foreach cell [list $lockup $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net [$inst findITerm Q] "[$inst getName]_scan"]
    set previous_root $root
    set previous_inst $inst
  }

  # Drive the scan output through a buffer in place of its tie cell
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach driver [$port_net getITerms] {
    if {[$driver isOutputSignal]} {
      set tie [$driver getInst]
      $driver disconnect
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_${chain}_buffer"]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm X] connect $port_net
  $out_buffer setLocation {*}[$previous_inst getLocation]
  $out_buffer setPlacementStatus PLACED

  puts "scan: chain $chain has [expr {$last - $first + 1}] flops and $lockups lockup latches, ends on [$previous_inst getName]"
}
