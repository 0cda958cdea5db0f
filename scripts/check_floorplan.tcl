# Partition floorplan and scan check

set level part
set build build/flow/part
source flow/part_settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  puts "check: settings from $::env(CHECK_SETTINGS)"
  source $::env(CHECK_SETTINGS)
}
set failures 0

proc expect {what condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: pass  $what ($detail)"
  } else {
    puts "check: FAIL  $what ($detail)"
    incr ::failures
  }
}

# Hold the settings to the floorplan targets
expect "utilization target" {$target_utilization == 54} "$target_utilization%"
expect "pin side" {$pin_side eq "east"} $pin_side
expect "pin layer" {$pin_layer eq "Metal3"} $pin_layer
expect "top routing layer" {$max_routing_layer eq "Metal5"} $max_routing_layer
expect "supply pin layer" {$grid_pin_layer eq "TopMetal1"} $grid_pin_layer
expect "macro halo" {$macro_halo >= 10.0} "$macro_halo um"
expect "descriptor macro orientation" {$descriptor_orient eq "MX"} $descriptor_orient
expect "histogram macro orientation" {$histogram_orient eq "R0"} $histogram_orient
expect "scan chain count" {[llength $scan_chains] == 2} "[llength $scan_chains] chains"

# Read the placed partition
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $build/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# Measure utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# Placement comes before the clock tree and its repair, which add the rest of the 54%.
expect "placed utilization" {$utilization >= 44.0 && $utilization <= 56.0} [format "%.1f%%, target %d%% after the tree" $utilization $target_utilization]

# Check each macro's edge, end and orientation
foreach {macro orient edge} [list $descriptor_macro $descriptor_orient south $histogram_macro $histogram_orient north] {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq $macro} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    expect "$macro present" 0 "not found"
    continue
  }
  set box [$inst getBBox]
  expect "$macro orientation" {[$inst getOrient] eq $orient} [$inst getOrient]
  set gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  expect "$macro on the $edge edge" {[ord::dbu_to_microns $gap] < 1.0} "[um $gap] um from the core edge"
  expect "$macro at the west end" {[ord::dbu_to_microns [expr {[$box xMin] - [$core xMin]}]] < 1.0} "x [um [$box xMin]]"

  # Keep cells out of the halo
  set halo [ord::microns_to_dbu [expr {$macro_halo - 0.5}]]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  expect "$macro halo clear" {$intruders == 0} "$intruders cells within [expr {$macro_halo - 0.5}] um"
}

# Check the signal pins' side, layer and band
set wrong_side 0
set wrong_layer 0
set outside_band 0
set band_top [expr {[$core yMin] + [ord::microns_to_dbu $pin_band_um]}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        incr wrong_side
      }
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        incr wrong_layer
      }
      if {[$box yMax] > $band_top} {
        incr outside_band
      }
    }
  }
}
expect "signal pins on the east edge" {$wrong_side == 0} "$wrong_side of $signal_pins elsewhere"
expect "signal pins on Metal3" {$wrong_layer == 0} "$wrong_layer on other layers"
expect "signal pins in the band" {$outside_band == 0} "$outside_band above [format %.0f $pin_band_um] um"

# Check the supply pins and that nothing routes above Metal5
foreach net {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  expect "$net pins on TopMetal1" {[lsort -unique $layers] eq "TopMetal1"} [lsort -unique $layers]
}
set top_level [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
expect "signal wiring up to Metal5" {$high_wires == 0} "$high_wires shapes above"

# Trace each chain from its scan input to its scan output, through repair buffers
proc next_stage {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port ""]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chained 0
foreach chain $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set reached 0
  set forks 0
  while {$net ne "NULL"} {
    set stages [next_stage $net $chain]
    if {[llength $stages] != 1} {
      set forks [llength $stages]
      break
    }
    lassign [lindex $stages 0] kind inst
    if {$kind eq "port"} {
      set reached 1
      break
    }
    if {$kind eq "flop"} {
      incr length
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  incr chained $length
  expect "scan chain $chain reaches scan_out\[$chain\]" {$reached && $length > 0} "$length flops, last $last"
  if {$forks > 1} {
    puts "check: chain $chain forks into $forks scan inputs after $last"
  }
  expect "scan chain $chain ends off a synchronizer" {![string match *first_reg $last]} $last
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
expect "every scan flop on a chain" {$chained == $scan_flops} "$chained of $scan_flops"

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
