# Netlist from a flow database

set level $::env(LEVEL)
source flow/${level}_settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the abstracts, then the database
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "top"} {
  read_lef build/flow/part/views/rdet_part.lef
}
read_db build/flow/$level/$::env(STAGE).odb

write_verilog $::env(OUT)
