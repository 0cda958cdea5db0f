# Views of one level at one corner

set level $::env(LEVEL)
set build build/flow/$level
# A level's final database: the top's last stage clears the fillers beside its memories
set final_db $build/[dict get {part eco.odb top final.odb} $level]
source flow/${level}_settings.tcl

# Read the kit's technology, cells and macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Read the corners' Liberty
# A session holds one corner (CORNER), so that a block's views and port budgets never mix corners; the
# repair stages after the clock tree load the slow and fast corners together (CORNERS), for setup and hold.
set corner_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}
set corner_suffix [dict get $corner_suffixes $corner]
# The cells' Liberty is the flow platform's copy of the kit's, the revision that sign-off reads. The kit's own
# later revision differs by 1% to 2% and put the flow's slack up to 0.25 ns below sign-off's.
proc read_corner_libs {corner args} {
  global kit sram_macros corner_suffixes sram_suffixes level
  read_liberty {*}$args $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corner_suffixes $corner].lib
  foreach macro $sram_macros {
    read_liberty {*}$args $kit/sg13g2_sram/lib/${macro}_[dict get $sram_suffixes $corner].lib
  }
  if {$level eq "top"} {
    read_liberty {*}$args build/flow/part/views/rdet_part_$corner.lib
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach c $corners {
    read_corner_libs $c -corner $c
  }
} else {
  read_corner_libs $corner
}

# Read the hardened partition's layout view at the top
if {$level eq "top"} {
  read_lef build/flow/part/views/rdet_part.lef
}

# Extract the routed wires as sign-off does, one SPEF a corner
# The kit's rules and cut resistances are used, with capacitance 12% up at the slow corner and 12% down at
# the fast one. The platform's RC script lowers the cut resistances tenfold for estimates, so the
# technology LEF's values are set again first.
proc extract_routed {spef_base} {
  global kit corners
  set layer ""
  set type ""
  foreach line [split [read [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line - layer]} {
      set type ""
    }
    regexp {^\s*TYPE\s+(\S+)} $line - type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)} $line - ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach c $corners {
    # Scale from the extraction itself: adjust_rc does not compound
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $c]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef ${spef_base}_$c.spef
  }
}

# Time each corner with its SPEF
# Read again after the SDC, since the port budgets' reference registers are chosen with the wires, and a load
# set later is timed wrongly until the SPEF is read again.
proc read_routed {spef_base} {
  global corners
  foreach c $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $c ${spef_base}_$c.spef
    } else {
      read_spef ${spef_base}_$c.spef
    }
  }
}

# Repair setup to a margin
# The resizer's first call can stop short with RSZ-0062 (run 07 partition: +0.012 ns against 0.05 on the
# routed database). A second call with sizing, pin swaps, buffering and cloning, and no buffer removal,
# starts again from the worst path and reached +0.115 ns there. The stages named in the settings get it.
proc repair_setup {stage margin} {
  global setup_second_pass
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  if {$stage in $setup_second_pass && [sta::worst_slack -max] < $margin} {
    puts "$stage: second setup pass from [format %.3f [sta::worst_slack -max]] ns"
    repair_timing -setup -setup_margin $margin -sequence "sizeup,swap,buffer,clone,split" -max_passes 200
  }
}
