# Physical figures of one level

proc fail {message} {
  puts "physical: ERROR $message"
  exit 1
}

# Open the level's database, or the one given with -db
if {[[ord::get_db] getChip] eq "NULL"} {
  set level part
  if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
  }
  set database build/flow/$level/[dict get {part eco.odb top final.odb} $level]
  if {![file readable $database]} {
    fail "no database $database"
  }
  read_db $database
} else {
  set database "(openroad -db)"
}
set block [ord::get_db_block]
set design [$block getName]

# Apply a fault to the loaded copy, which is never written back
if {[info exists ::env(PHYSICAL_FAULT)]} {
  puts "physical: applying $::env(PHYSICAL_FAULT)"
  source $::env(PHYSICAL_FAULT)
}
set level [dict get {rdet_part part rdet_top top} $design]
source flow/${level}_settings.tcl
puts "physical: $design from $database"

set rows {}
set failures 0
proc figure {name value limit verdict} {
  lappend ::rows [list $name $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}
proc area {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Measure utilization: cells and macros over the core, fillers left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core_area [area [$block getCoreArea]]
if {$core_area <= 0} {
  fail "the database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cells_text [format "%.0f um2 cells, %.0f um2 macros, %.0f um2 core" $cell_area $macro_area $core_area]
puts "physical: $cells_text"

# Hold the partition to its target, within two points either way
# The core is sized so that cells, tree and repair fill it to the target; far below wastes area, far above
# crowds the router.
if {$level eq "part"} {
  set low [expr {$target_utilization - 2}]
  set high [expr {$target_utilization + 2}]
  set verdict [expr {$utilization >= $low && $utilization <= $high ? "pass" : "FAIL"}]
  figure "partition utilization" [format %.1f%% $utilization] "${low}% to ${high}%" $verdict
} else {
  figure "top utilization" [format %.1f%% $utilization] "none" report
}

# Measure the channels between partitions at the top
# The gap that holds the core's centre line is the spine, which carries the top's logic; every other
# gap between facing partitions is a plain channel.
if {$level eq "top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdet_part"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions placed, 4 expected"
  }
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set channels 0
  foreach first $partitions {
    foreach second $partitions {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set pair "[$first getName] to [$second getName]"
      if {$x_overlap > 0 && $y_overlap > 0} {
        figure "overlap $pair" "overlap" "none" FAIL
      } elseif {$x_overlap > 0} {
        set gap [ord::dbu_to_microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
        figure "channel $pair" [format "%.2f um" $gap] "30 um" [expr {$gap <= 30.0 ? "pass" : "FAIL"}]
        incr channels
      } elseif {$y_overlap > 0} {
        set west [expr {[$a xMax] < [$b xMin] ? $a : $b}]
        set east [expr {$west eq $a ? $b : $a}]
        set gap [ord::dbu_to_microns [expr {[$east xMin] - [$west xMax]}]]
        if {[$west xMax] <= $centre_x && [$east xMin] >= $centre_x} {
          figure "spine $pair" [format "%.2f um" $gap] "none" report
        } else {
          figure "channel $pair" [format "%.2f um" $gap] "30 um" [expr {$gap <= 30.0 ? "pass" : "FAIL"}]
          incr channels
        }
      }
    }
  }
  if {$channels == 0} {
    figure "channels between partitions" "none found" "30 um" FAIL
  }
}

# Read the slow corner's timing views
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $sram_macros {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
if {$level eq "top"} {
  lappend libraries build/flow/part/views/rdet_part_$corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

# Propagate the clocks through the built trees
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Extract a routed level, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction reaches timing only through a SPEF that is read back
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) physical_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "physical: $tree_buffers clock tree buffers, parasitics $parasitics, $corner corner"

# Read insertion delay and skew of each clock from the latency report
# The report takes the earliest and latest arrival over the register and macro clock pins of a clock.
sta::redirect_string_begin
report_clock_latency -digits 3
set latency_text [sta::redirect_string_end]
set measured {}
set clock ""
set edge ""
foreach line [split $latency_text \n] {
  set line [string trim $line]
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge $from/$to
    continue
  }
  if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> earliest latest]} {
    dict set measured $clock $edge [list $earliest $latest]
  } elseif {[regexp {^(-?[0-9.]+)\s+skew$} $line -> skew]} {
    if {![dict exists $measured $clock $edge]} {
      fail "skew of $clock ($edge) ahead of its latency in the latency report"
    }
    dict set measured $clock $edge [list {*}[dict get $measured $clock $edge] $skew]
  } elseif {$line ne "" && ![regexp {^(min\s+max|-+|.*source latency|.*network latency.*)$} $line]} {
    fail "unread line in the latency report: $line"
  }
}
foreach clock_object [all_clocks] {
  set name [get_name $clock_object]
  if {$tree_buffers == 0} {
    figure "$name skew" "no clock tree" "none" FAIL
    continue
  }
  if {![dict exists $measured $name rise/rise] || [llength [dict get $measured $name rise/rise]] != 3} {
    figure "$name skew" "not measured" "none" FAIL
    continue
  }
  foreach edge {rise/rise fall/fall rise/fall fall/rise} {
    if {![dict exists $measured $name $edge]} {
      continue
    }
    lassign [dict get $measured $name $edge] earliest latest skew
    figure "$name insertion delay ($edge)" "$earliest to $latest ns" "none" report
    figure "$name skew ($edge)" "$skew ns" "none" report
  }
}
puts $latency_text

# Print the table
puts [format "\n%-34s %-26s %-12s %s" figure value limit verdict]
foreach row $rows {
  puts [format "%-34s %-26s %-12s %s" {*}$row]
}
puts ""

# Show the check failing on a bad input
if {[info exists ::env(PHYSICAL_EXPECT_FAIL)]} {
  foreach row $rows {
    if {[string match $::env(PHYSICAL_EXPECT_FAIL) [lindex $row 0]] && [lindex $row 3] eq "FAIL"} {
      puts "physical: [lindex $row 0] failed on the bad input, as it must"
      exit 0
    }
  }
  puts "physical: no figure matching '$::env(PHYSICAL_EXPECT_FAIL)' failed on the bad input"
  exit 1
}
if {$failures > 0} {
  puts "physical: FAIL, $failures figures"
  exit 1
}
puts "physical: PASS"
