# Views of one level at one corner

set level $::env(LEVEL)
set build build/flow/$level
source flow/${level}_settings.tcl

# Read the kit's technology, cells and macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Read one corner's Liberty
# A session holds one corner, so that a block's views and port budgets never mix corners.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix.lib
foreach macro $sram_macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# Read the hardened partition's views at the top
if {$level eq "top"} {
  read_lef build/flow/part/views/rdet_part.lef
  read_liberty build/flow/part/views/rdet_part_$corner.lib
}
