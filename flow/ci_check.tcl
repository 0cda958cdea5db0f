# Flow checks after global placement

source flow/common.tcl
read_db $build/global_place.odb
read_sdc $sdc_func
set block [ord::get_db_block]
set failures 0

# Find endpoints that no constraint reaches
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  puts "ci: check_setup found unconstrained endpoints, unclocked registers, loops or clock faults"
  incr failures
}

# Check each macro's place, grid and orientation
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $problems]} {
    puts "ci: illegal macro $name: [join $problems {, }]"
    incr failures
  } else {
    puts "ci: macro $name [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}

# Check that every supply pin is joined and both grids are whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "ci: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
puts "ci: $open_supplies unconnected supply pins"
if {$open_supplies > 0} {
  incr failures
}
# Cells are not legal yet, so the grid is checked with the macros alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: grid $net is broken: $message"
    incr failures
  }
}

puts "ci: $failures failed checks"
if {$failures > 0} {
  exit 1
}
