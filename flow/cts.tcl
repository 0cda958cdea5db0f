# Clock trees, then setup and hold repair with propagated clocks at the slow and fast corners

source flow/common.tcl
read_db $build/place.odb
read_sdc $sdc_func
set_max_transition $max_data_transition [current_design]
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the memories' clock pins off the tree builder's macro tree
# The builder would balance them on a tree of their own; they are hung on the register tree afterwards,
# so that a memory's clock arrives with its registers' clocks.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend macro_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] memory clock pins held off the tree"

# Split the top's clock roots, so that partitions, the top's registers and the TAP can be balanced apart
if {$level eq "top"} {
  source flow/clock_top.tcl
  split_clock_roots
}

# Build the trees
# The cells' fanout limit of 8 binds the clock tree too, so leaf clusters hold at most 8 sinks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets {*}$cts_options

# Hang each memory clock pin on the nearest leaf net of its tree that has room
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets {*}[tree_nets [$out getNet]]
          }
        }
      }
    }
  }
  return $nets
}
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
set used {}
foreach {iterm name} $macro_clocks {
  set root [$block findNet $name]
  lassign [$iterm getAvgXY] found px py
  set best NULL
  set best_distance 1e30
  foreach net [tree_nets $root] {
    set sinks [expr {[llength [$net getITerms]] - 1 + [dict get [dict merge [dict create [$net getName] 0] $used] [$net getName]]}]
    if {![is_leaf $net] || $sinks >= 8} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict incr used [$best getName]
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Legalize the tree's buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Balance the top's clock roots
if {$level eq "top"} {
  balance_top_clocks
}

# Time the built tree: the SDC propagates clocks once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_transition $max_data_transition [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(CTS_TRIAL)]} {
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay min -fields {slew cap fanout} -digits 3
  write_db $::env(CTS_TRIAL)
  exit
}

# Repair setup, then hold at both corners with a margin
repair_setup cts $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $build/cts.odb
