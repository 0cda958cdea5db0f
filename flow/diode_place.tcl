# Antenna diodes placed where the router joins them to their gate on Metal2
#
# A diode protects a gate only from the layer at which it joins the gate's net. The cells' pins are on
# Metal1 and signals are routed from Metal2, whose tracks run vertically, so a gate's net starts on Metal2
# at the gate. A diode in the next row, with its pin's Metal2 track on the gate pin's track, is joined to
# the gate by one Metal2 segment; a diode placed anywhere else is joined wherever the router goes, often
# on Metal3. align_diodes moves each diode that it is given to such a site, in the free row nearest the
# gate's pin within ten rows (a memory's pins face rows beyond its halo); a diode with no free aligned site
# stays where it is and is counted. A site under a hard placement blockage is not free.
# flow/lef_antennas.py (diodes) lists the layer at which each diode joins after routing.

# The Metal2 track of the diode's pin, from the diode's origin: its pin's upright bar spans 0.38 to
# 0.63 um, and the tracks lie on multiples of 0.48 um
set ::diode_pin_track [ord::microns_to_dbu 0.48]

# How far from its gate's pin a diode may stand: ten rows
set ::diode_reach [ord::microns_to_dbu 37.8]

# The occupied spans of each row, from the placed instances
proc diode_row_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $spans
}

# Whether the span x0 to x1 of a row is free of every instance but one
proc diode_span_free {spans y x0 x1 self} {
  if {![dict exists $spans $y]} {
    return 1
  }
  foreach span [dict get $spans $y] {
    lassign $span a b inst
    if {$inst ne $self && $a < $x1 && $b > $x0} {
      return 0
    }
  }
  return 1
}

# The gate that a diode protects: the input pin on its net nearest to it, diodes aside (a memory's input
# counts)
proc diode_gate {diode} {
  set iterm [$diode findITerm A]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found dx dy
  set best ""
  set best_distance 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [[[$sink getInst] getMaster] getName] eq [[$diode getMaster] getName]} {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  return $best
}

# Move each diode in the list to a free site in the row above or below its gate, with its pin's Metal2
# track on the gate pin's track. Returns the number of diodes moved.
proc align_diodes {diodes} {
  set block [ord::get_db_block]
  set spans [diode_row_spans]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  # Hard placement blockages (the top's memory halos before its routed stages) have rows under them that
  # the detailed placer counts as no row
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  set kept 0
  foreach diode $diodes {
    set gate [diode_gate $diode]
    if {$gate eq ""} {
      incr kept
      continue
    }
    lassign [$gate getAvgXY] found gx gy
    set track [expr {round(double($gx) / $::diode_pin_track) * $::diode_pin_track}]
    set x0 [expr {$track - $::diode_pin_track}]
    set x1 [expr {$x0 + [[$diode getMaster] getWidth]}]
    set placed 0
    # The rows nearest the gate's pin first, the gate's own row aside (its cell stands on the track)
    set own_row -1
    if {![[[$gate getInst] getMaster] isBlock]} {
      set own_row [[[$gate getInst] getBBox] yMin]
    }
    set candidates {}
    dict for {y row} $rows {
      set distance [expr {abs($y + [[$diode getMaster] getHeight] / 2 - $gy)}]
      if {$y != $own_row && $distance <= $::diode_reach} {
        lappend candidates [list $distance $y]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      set y [lindex $candidate 1]
      set orient ""
      foreach segment [dict get $rows $y] {
        lassign $segment row_x0 row_x1 row_orient site_width
        if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $site_width == 0} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      if {![diode_span_free $spans $y $x0 $x1 $diode]} {
        continue
      }
      set y1 [expr {$y + [[$diode getMaster] getHeight]}]
      set free 1
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      # Leave the old site and take the new one
      set old [$diode getBBox]
      set old_y [$old yMin]
      if {[dict exists $spans $old_y]} {
        set kept_spans {}
        foreach span [dict get $spans $old_y] {
          if {[lindex $span 2] ne $diode} {
            lappend kept_spans $span
          }
        }
        dict set spans $old_y $kept_spans
      }
      $diode setOrient $orient
      $diode setLocation $x0 $y
      $diode setPlacementStatus PLACED
      dict lappend spans $y [list $x0 $x1 $diode]
      incr moved
      set placed 1
      break
    }
    if {!$placed} {
      incr kept
    }
  }
  puts "diodes: $moved moved beside their gates' Metal2 tracks, $kept with no free aligned site kept in place"
  return $moved
}

# The diodes of the design, by name
proc diode_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Antenna repair, with the diodes that it adds moved beside their gates; returns the number added
# Runs after global routing or between detailed routes; the moved diodes' nets are routed again globally.
proc repair_antennas_aligned {args} {
  set block [ord::get_db_block]
  set before [diode_names]
  repair_antennas {*}$args
  set added {}
  foreach name [diode_names] {
    if {$name ni $before} {
      lappend added [$block findInst $name]
    }
  }
  if {[llength $added] > 0} {
    global_route -start_incremental
    align_diodes $added
    global_route -end_incremental
  }
  puts "diodes: [llength $added] added by the antenna repair"
  return [llength $added]
}


# Diodes beside the gates that the stricter reading of the kit's antenna deck puts near its ratio
# flow/lef_antennas.py (ratios) reckons each gate's cumulative ratio as that deck does, from the routed
# wires and the pins' figures, memories' and partitions' abstracts included, which the router's own
# check leaves partly out (their metal, and the layer at which their diffusion joins): the deck put two
# gates of release 1.0's partition at 200.06 and 202.83, which that check passed (187.03 on the second, a
# memory's data input), and this count gives 200.06 and 201.69. Each gate at 90% of the ratio or more
# gets a diode, moved beside its Metal2 track. Returns the number added.
# Runs between detailed routes, in a session whose database is also written to probe, which is read by
# the count and then deleted.
set ::strict_antenna_threshold 180
proc strict_antenna_repair {probe} {
  global kit sram_macros level
  set block [ord::get_db_block]
  set block_lefs {}
  foreach macro $sram_macros {
    lappend block_lefs $kit/sg13g2_sram/lef/$macro.lef
  }
  if {$level eq "top"} {
    lappend block_lefs build/flow/part/views/rdet_part.lef
  }
  write_db $probe.odb
  exec env MODE=ratios DB=$probe.odb REPORT=$probe.tsv THRESHOLD=$::strict_antenna_threshold \
    BLOCK_LEFS=$block_lefs openroad -python -no_init -exit flow/lef_antennas.py >@ stdout 2>@ stderr
  file delete $probe.odb
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set added {}
  set file [open $probe.tsv]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "instance\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] inst_name pin_name net_name layer ratio
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "strict_antenna_repair: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set index [llength [diode_names]]
    set name "strict_diode_$index"
    while {[$block findInst $name] ne "NULL"} {
      incr index
      set name "strict_diode_$index"
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
    puts "strict_antenna_repair: diode $name on $net_name for $inst_name/$pin_name at $ratio on $layer"
  }
  close $file
  if {[llength $added] > 0} {
    global_route -start_incremental
    align_diodes $added
    # Only the new diodes move: every other cell is locked while the rows are legalized
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
  }
  puts "strict_antenna_repair: [llength $added] diodes added"
  return [llength $added]
}
