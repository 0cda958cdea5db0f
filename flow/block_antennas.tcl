# Antenna diodes at the partitions' edges

set diode_count 0

# Place a diode on a net at a location, for the legalizer to settle
proc add_diode {net x y} {
  global diode_master diode_count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $diode_master "block_diode_$diode_count"]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diode_count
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

set diode_master [find_master sg13g2_antennanp]
set spacing [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rdet_part"} {
    continue
  }

  # Step outward from the partition's pins, towards the spine
  set center_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set step [expr {$x > $center_x ? $spacing : -$spacing}]
      add_diode $net [expr {$x + $step}] $y
    } elseif {[$iterm isOutputSignal]} {

      # Protect each gate that the partition drives, since its gate area sees the block's wire
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} {
          continue
        }
        lassign [$sink getAvgXY] found x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antennas: $diode_count diodes beside the partitions' pins and the gates that they drive"

# Settle the diodes into the rows and tie their supplies
detailed_placement
global_connect
check_placement
