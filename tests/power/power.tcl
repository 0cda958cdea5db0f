# Power of one activity window

# Check the inputs
foreach name {TOP_NETLIST PART_NETLIST MACROS SAIF SCOPE WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: $name is not set"
    exit 1
  }
}
set window $::env(WINDOW)
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(SAIF)] {
  if {![file readable $file]} {
    puts "power: $file not found"
    exit 1
  }
}

# Read the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $cell_lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# Link the flat design
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rdet_top
read_sdc constraints/rdet_top_func.sdc

# Read the parasitics, or estimate wire load from the kit's own wire-load selection by area
set partitions [get_cells -filter "ref_name == rdet_part" u_part*]
if {[llength $partitions] != 4} {
  puts "power: [llength $partitions] partitions in the top, not 4"
  exit 1
}
# Read each level's parasitics, and estimate the wire load of any level without them from the kit's
# wire-load selection by area
set have_top_spef [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]
set have_part_spef [expr {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""}]
if {!$have_top_spef || !$have_part_spef} {
  # Select by the cell area of one partition, the largest block whose nets are placed together.
  set area 0.0
  foreach cell [get_cells u_part0/* -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_fill* && ref_name !~ sg13g2_decap*"] {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  }
  set model ""
  set handle [open $cell_lib]
  while {[gets $handle line] >= 0} {
    if {[regexp {wire_load_from_area\s*\(\s*([0-9.e+]+)\s*,\s*([0-9.e+]+)\s*,\s*"?([^")\s]+)"?\s*\)} $line \
        -> low high name] && $area >= $low && $area < $high} {
      set model $name
    }
  }
  close $handle
  if {$model eq ""} {
    puts "power: no wire-load model in [file tail $cell_lib] for an area of $area um2"
    exit 1
  }
  set_wire_load_mode top
  set_wire_load_model -name $model
}
if {$have_top_spef} {
  read_spef $::env(TOP_SPEF)
  puts "power: wire load of the top's nets from SPEF $::env(TOP_SPEF)"
} else {
  puts [format "power: no SPEF for the top, its wire load estimated from wire-load model %s (partition cell area %.0f um2)" \
          $model $area]
}
if {$have_part_spef} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PART_SPEF)
  }
  puts "power: wire load of the partitions' nets from SPEF $::env(PART_SPEF)"
} else {
  puts [format "power: no SPEF for the partitions, their wire load estimated from wire-load model %s (cell area %.0f um2)" \
          $model $area]
}

# Annotate the window's activity
read_saif -scope $::env(SCOPE) $::env(SAIF)
set annotation_file [file rootname $::env(SAIF)].annotation.txt
report_activity_annotation > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
set annotated 0
set unannotated -1
regexp -line {^saif\s+([0-9]+)} $annotation -> annotated
regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated
if {$unannotated < 0} {
  puts "power: no annotation count in $annotation_file"
  exit 1
}

# Sum standard cells and macros apart
set standard {0.0 0.0 0.0}
set macros {0.0 0.0 0.0}
set standard_count 0
set macro_count 0
set scene [sta::cmd_scene]
foreach instance [sta::network_leaf_instances] {
  set cell [[$instance cell] name]
  lassign [sta::instance_power $instance $scene] internal switching leakage
  if {[string match sg13g2_* $cell]} {
    lassign $standard a b c
    set standard [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
    incr standard_count
  } elseif {[string match RM_IHPSG13_* $cell]} {
    lassign $macros a b c
    set macros [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
    incr macro_count
  } else {
    puts "power: [get_full_name $instance] is a $cell, neither a kit cell nor an SRAM"
    exit 1
  }
}
if {$standard_count == 0 || $macro_count == 0} {
  puts "power: $standard_count standard cells and $macro_count macros"
  exit 1
}
set standard_total [expr [join $standard +]]
set macro_total [expr [join $macros +]]

# Check the sum against the tool's own design total
report_power -digits 6
set design_total [lindex [sta::design_power $scene] 3]
if {abs($standard_total + $macro_total - $design_total) > 1e-3 * $design_total} {
  puts "power: cells sum to [expr {$standard_total + $macro_total}] W against a design total of $design_total W"
  exit 1
}

puts [format "power: %s standard cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f) in %d cells" \
        $window [expr {$standard_total * 1e3}] [expr {[lindex $standard 0] * 1e3}] \
        [expr {[lindex $standard 1] * 1e3}] [expr {[lindex $standard 2] * 1e3}] $standard_count]
puts [format "power: %s macros %.4f mW in %d macros, design %.4f mW" $window [expr {$macro_total * 1e3}] \
        $macro_count [expr {$design_total * 1e3}]]
puts "RESULT window=$window standard_w=$standard_total macro_w=$macro_total annotated=$annotated unannotated=$unannotated"
