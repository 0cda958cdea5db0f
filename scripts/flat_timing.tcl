# Flat timing of the top and its partitions

# Write a database's netlist and parasitics, when the shell script asks
if {[info exists ::env(DATABASE)] && [info commands read_db] ne ""} {
  read_db $::env(DATABASE)
  write_verilog $::env(NETLIST)
  if {$::env(SPEF) ne ""} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set sdc $::env(FLAT_SDC)
set path_count $::env(FLAT_PATHS)
set partitions {u_part0 u_part1 u_part2 u_part3}
set sram_macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc fail {message} {
  puts "flat: ERROR $message"
  exit 1
}

proc run {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: $message"
  }
}

# Read the corner's cells and memories
# Sign-off reads the standard cells of release 0.1.3, as the platform carries them. The kit's release 0.1.4
# gives each input pin a capacitance range, which the timer takes at its high end on late paths and its low
# end on early ones, and that alone moved the top's worst setup path of run 05 by 0.18 ns at the slow corner.
# The memories have no -40 C views, so the fast corner takes their -55 C ones.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_library [dict get [list \
  signoff $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib \
  kit $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib] $::env(FLAT_CELLS)]
set libraries [list $cell_library]
foreach macro $sram_macros {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  run "reading $library" {read_liberty $library}
}

# Link the top with the partition's own netlist in place of its timing view
puts "flat: $mode at $corner, top $top_netlist, partition $part_netlist"
run "reading $part_netlist" {read_verilog $part_netlist}
run "reading $top_netlist" {read_verilog $top_netlist}
run "linking rdet_top" {link_design rdet_top}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rdet_part"} {
    fail "$partition is not an instance of rdet_part"
  }
  if {[get_property $cell is_hierarchical] != 1} {
    fail "$partition stayed a black box: the partition netlist did not link"
  }
}

# Read the parasitics of each level
if {$top_spef eq ""} {
  puts "flat: no top parasitics, top nets carry pin loads only"
} else {
  run "reading $top_spef" {read_spef $top_spef}
}
if {$part_spef eq ""} {
  puts "flat: no partition parasitics, partition nets carry pin loads only"
} else {
  foreach partition $partitions {
    run "reading $part_spef for $partition" {read_spef -path $partition $part_spef}
  }
}

# Count drivers the parasitics leave out
# Clock load cells and port nets that cross into a partition stay unannotated without a top SPEF.
if {$top_spef ne "" || $part_spef ne ""} {
  set annotation_log [file rootname $::env(FLAT_LOG)].unannotated.txt
  run "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated > $annotation_log}
  set stream [open $annotation_log]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unread report_parasitic_annotation output in $annotation_log"
  }
  puts "flat: $unannotated drivers unannotated, $partial partly, listed in $annotation_log"
}

# Read the mode's constraints
# Propagated clocks need the routed trees, so an unrouted run keeps them ideal.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
run "reading $sdc" {read_sdc $sdc}
puts "flat: clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Summarize setup and hold
set results {}
foreach {check side} {setup max hold min} {
  run "timing $check" {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  if {abs($worst) > 1e20} {
    fail "no constrained $check path"
  }
  lappend results $check [list $worst $total]
  puts [format "flat: %s WNS %.3f ns TNS %.3f ns" $check $worst $total]
}

# Show the worst path of each check
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}

# Count endpoints that no constraint reaches
set unconstrained_log [file rootname $::env(FLAT_LOG)].unconstrained.txt
run "check_setup" {check_setup -verbose -unconstrained_endpoints > $unconstrained_log}
set unconstrained 0
set stream [open $unconstrained_log]
set text [read $stream]
close $stream
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  set unconstrained $count
} elseif {[string trim $text] ne ""} {
  fail "unread check_setup output in $unconstrained_log"
}
puts "flat: unconstrained endpoints $unconstrained"

# Time every partition pin at its loads across the boundary
# Only paths through the pin reach those loads, so their slack is the pin's. A search with -through on all
# partition pins ran past an hour in shift, where the scan chains cross every partition twice.
set crossings {max {} min {}}
set boundary_count 0
foreach partition $partitions {
  foreach pin [get_pins -quiet $partition/*] {
    if {[get_property $pin lib_pin_name] eq "clk_core"} {
      continue
    }
    incr boundary_count
    set inward [expr {[get_property $pin direction] eq "input"}]
    set loads [[get_nets -of_objects $pin] connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {![$load is_leaf] || ![$load is_load]
          || [string match $partition/* [get_full_name $load]] != $inward} {
        continue
      }
      foreach side {max min} {
        set slack [get_property $load slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          dict lappend crossings $side [list $slack [get_full_name $pin] [get_full_name $load]]
        }
      }
    }
    $loads finish
  }
}
if {$boundary_count == 0} {
  fail "no partition pins found"
}

# List the worst crossings and report the worst path of each check
foreach {check side} {setup max hold min} {
  set rows [lsort -real -index 0 [dict get $crossings $side]]
  if {[llength $rows] == 0} {
    fail "no timed $check path crosses a partition boundary"
  }
  puts "flat: worst $check slack at the partition pins, [llength $rows] timed loads of $boundary_count pins\
    (slack, pin, load across it)"
  foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
    puts [format "  %7.3f  %-40s %s" {*}$row]
  }
  run "boundary $check report" {
    report_checks -path_delay $side -through [get_pins [lindex $rows 0 2]] -format full_clock_expanded \
      -fields {fanout cap slew}
  }
}

# Judge the session
set failures 0
foreach {check figures} $results {
  lassign $figures worst total
  if {$worst < 0} {
    puts [format "flat: FAIL %s WNS %.3f ns" $check $worst]
    incr failures
  }
}
if {$unconstrained > 0} {
  puts "flat: FAIL $unconstrained unconstrained endpoints, listed in $unconstrained_log"
  incr failures
}
set setup [dict get $results setup]
set hold [dict get $results hold]
puts [format "flat: RESULT %s %s setup %.3f %.3f hold %.3f %.3f unconstrained %d" $mode $corner \
  {*}$setup {*}$hold $unconstrained]
if {$failures > 0} {
  exit 1
}
puts "flat: PASS $mode $corner"
exit 0
