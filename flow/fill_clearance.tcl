# Well clearance at the memories' sides

source flow/common.tcl
read_db $build/antenna.odb
set block [ord::get_db_block]

# Clear the fillers beside each memory
# The top's rows stop 1 um from each memory, so that the routed repair can place an antenna diode under a
# memory pin, and the fill after that repair reaches the memory's sides. The kit's well rules want 3.2 um
# of PWell between a memory's N-buried layer and a row's N-well (NBL.c, NBL.d, NW.b1), and a filler's
# N-well reaches 0.24 um past its outline, so fillers within 4 um of a side are removed. Any other cell
# there stops the stage, since only fillers can be taken out without changing the netlist.
set clearance [ord::microns_to_dbu 4.0]
set zones {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] - $clearance}]
  set y1 [expr {[$box yMax] + $clearance}]
  lappend zones [list [expr {[$box xMin] - $clearance}] $y0 [$box xMin] $y1]
  lappend zones [list [$box xMax] $y0 [expr {[$box xMax] + $clearance}] $y1]
}
if {[llength $zones] == 0} {
  error "final: no memory found"
}

set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {![string match sg13g2_fill_* [$master getName]]} {
      error "final: [$inst getName] ([$master getName]) lies within the well clearance of a memory"
    }
    odb::dbInst_destroy $inst
    incr removed
    break
  }
}
puts "final: $removed fillers removed beside [expr {[llength $zones] / 2}] memories"
check_placement

# Save
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
