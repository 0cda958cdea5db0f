# Liberty model against the routed level

source flow/common.tcl
set views build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
set liberty $views/$design/${design}_$corner.lib
set sdc $views/$design/${design}_func_$corner.sdc
set load 0.010
set tolerance_ns 0.020
set tolerance_share 0.02
set excluded {clk_* tck test_mode scan_en scan_in* scan_out* rst_* trst_n}
puts "check-liberty: $liberty against $final_db with its $corner parasitics"

# Read the routed level and its parasitics
read_db $final_db
read_routed $views/$design/$design

# Read the functional SDC as the model was written
# The model leaves out port delays, derates and uncertainty, and its clock ports have no driving cell.
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty set_driving_cell} {
  rename $command model_$command
}
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty} {
  proc $command {args} {}
}
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  model_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $sdc
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty set_driving_cell} {
  rename $command {}
  rename model_$command $command
}

# Pick the compared ports
proc compared {ports} {
  global excluded
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}
set inputs [compared [all_inputs]]
set outputs [compared [all_outputs]]

# Keep the larger value of an arc
proc record {key value} {
  global flat
  if {![dict exists $flat $key] || $value > [dict get $flat $key]} {
    dict set flat $key $value
  }
}

# Time each port against each clock, launched and captured by that clock alone
# Keys: port, clock port, clock edge, arc kind, data or output transition. Values in ns.
set flat {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  puts "check-liberty: timing the ports against $clock_name"
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # Setup and hold to registers
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1] {
          if {[$end is_output_delay] || [$end is_path_delay] || [$end target_clk] eq "NULL"} continue
          if {[get_name [$end target_clk]] ne $clock_name} continue
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set data [expr {[$end data_arrival_time] * 1e9}]
          set latency [expr {[$end target_clk_delay] * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          if {$side eq "max"} {
            record [list $name $clock_port $edge setup $rf] [expr {$data - $latency + $margin}]
          } else {
            record [list $name $clock_port $edge hold $rf] [expr {$latency - $data + $margin}]
          }
        }
      }
    }
  }

  # Clock to output, late and early
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set edge_time [expr {[$clock time $edge] * 1e9}]
      foreach rf {rise fall} {
        foreach side {max min} kind {output output_early} {
          set end [lindex [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $side] 0]
          if {$end eq "" || ![$end is_output_delay]} continue
          set delay [expr {[$end data_arrival_time] * 1e9 - $edge_time}]
          set key [list $name $clock_port $edge $kind $rf]
          if {$side eq "max" || ![dict exists $flat $key] || $delay < [dict get $flat $key]} {
            dict set flat $key $delay
          }
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# Read the model's arcs, each output table at the SDC's load
proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $x} {incr i} {}
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
set model {}
set file [open $liberty]
set pin ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
  if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} continue
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $line \
      -> table]} continue
  if {[regexp {index_1\("([^"]+)"\)} $line -> axis]} {
    set axis [split [string map {" " ""} $axis] ","]
    continue
  }
  if {[regexp {values\("([^"]+)"\)} $line -> values] && ![string match *transition $table]} {
    set values [split [string map {" " ""} $values] ","]
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch -regexp -matchvar match -- $type {
      {^(setup|hold)_(rising|falling)$} {
        set kind [lindex $match 1]
        set edge [expr {[lindex $match 2] eq "rising" ? "rise" : "fall"}]
        set value [lindex $values 0]
      }
      {^(rising|falling)_edge$} {
        set kind output
        set edge [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
        set value [interpolate $axis $values $load]
      }
      default {
        continue
      }
    }
    if {[lsearch -exact [lmap port [concat $inputs $outputs] {get_full_name $port}] $pin] < 0} continue
    dict set model [list $pin $related $edge $kind $rf] $value
    if {$kind eq "output"} {
      dict set model [list $pin $related $edge output_early $rf] $value
    }
  }
}
close $file

# Compare arc by arc
set kinds {setup "setup to registers" hold "hold to registers" output "clock to output" \
  output_early "clock to output, early"}
set rows {}
set misses {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key port clock_port edge kind rf
  regsub {\[[0-9]+\]$} $port {} group
  set row [list $group $clock_port $edge $kind]
  if {![dict exists $model $key]} {
    lappend misses "$key: in the routed timing, not in the model"
    continue
  }
  if {![dict exists $flat $key]} {
    lappend misses "$key: in the model, not in the routed timing"
    continue
  }
  set lib [dict get $model $key]
  set routed [dict get $flat $key]
  set difference [expr {$lib - $routed}]
  set allowed [expr {max($tolerance_ns, $tolerance_share * abs($routed))}]
  if {abs($difference) > $allowed} {
    lappend misses [format "%s: model %.3f ns, routed %.3f ns" $key $lib $routed]
  }
  if {![dict exists $rows $row]} {
    dict set rows $row [list 0 1e9 -1e9 1e9 -1e9 0.0 0]
  }
  lassign [dict get $rows $row] count lib_low lib_high routed_low routed_high worst over
  dict set rows $row [list [incr count] [expr {min($lib_low, $lib)}] [expr {max($lib_high, $lib)}] \
    [expr {min($routed_low, $routed)}] [expr {max($routed_high, $routed)}] \
    [expr {abs($difference) > abs($worst) ? $difference : $worst}] \
    [expr {$over + (abs($difference) > $allowed)}]]
}

# Report the table
puts [format "\n%-12s %-10s %-5s %-24s %5s  %-17s %-17s %9s  %s" port clock edge arc arcs \
  "model (ns)" "routed (ns)" "worst ps" result]
foreach row [lsort -dictionary [dict keys $rows]] {
  lassign $row group clock_port edge kind
  lassign [dict get $rows $row] count lib_low lib_high routed_low routed_high worst over
  puts [format "%-12s %-10s %-5s %-24s %5d  %7.3f .. %7.3f %7.3f .. %7.3f %9.1f  %s" $group $clock_port $edge \
    [dict get $kinds $kind] $count $lib_low $lib_high $routed_low $routed_high [expr {$worst * 1000.0}] \
    [expr {$over ? "$over over" : "pass"}]]
}
puts ""
if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts "check-liberty: $miss"
  }
  puts "check-liberty: $corner: [llength $misses] arcs outside $tolerance_ns ns or [expr {$tolerance_share * 100}]%"
  exit 1
}
puts "check-liberty: $corner: [llength [dict keys $flat]] arcs within $tolerance_ns ns or\
  [expr {$tolerance_share * 100}]% of the routed timing"
