# Placed timing at the slow corner

source flow/common.tcl
read_db $build/place.odb
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Summarize setup
puts "timing: $design at $corner, placement parasitics, ideal clocks"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the worst endpoints with the module of each end
puts "timing: worst setup paths (slack, start, end, start module, end module)"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_module [join [lrange [split [regsub {/[^/]*$} $start ""] .] 0 end-1] .]
  set end_module [join [lrange [split [regsub {/[^/]*$} $end ""] .] 0 end-1] .]
  foreach side {start_module end_module} {
    if {[set $side] eq ""} {
      set $side $design
    }
  }
  puts [format "  %7.3f  %-50s %-50s %-28s %s" [get_property $path slack] $start $end $start_module $end_module]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
