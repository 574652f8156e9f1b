# Slack of a saved layout by unit, with the paths to and from the scan ports

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && [file exists $::env(TIMING_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
  }
  puts "parasitics: extracted"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

puts "period core_clk [get_property [get_clocks core_clk] period] ns, mode $::env(MODE)"
foreach corner {slow fast} {
  puts "corner $corner: setup WNS [format %.3f [worst_slack -max -corner $corner]] TNS [format %.2f [total_negative_slack -max -corner $corner]], hold WNS [format %.3f [worst_slack -min -corner $corner]] TNS [format %.2f [total_negative_slack -min -corner $corner]]"
}

# The unit of a pin is the first level of its flattened instance name.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set name [get_full_name [get_property $pin instance]]
  regsub {\\} $name {} name
  if {[regexp {^(g_lane)\[\d+\]} $name -> lane]} {
    return $lane
  }
  return [lindex [split $name .] 0]
}

set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set unit [unit_of $end]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $start] [get_full_name $end] [unit_of $start]]
  }
}
puts "\nFailing setup endpoints by unit at the slow corner"
puts [format "%-24s %8s %9s  %s" unit endpoints worst "from unit, start -> end"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end from
  puts [format "%-24s %8d %9.3f  %s, %s -> %s" $unit [dict get $count $unit] $slack $from $start $end]
}

puts "\nScan ports in $::env(MODE) mode"
foreach corner {slow fast} {
  foreach label {"from scan_in" "to scan_out"} {
    if {$label eq "from scan_in"} {
      set options [list -from [get_ports scan_in*]]
    } else {
      set options [list -to [get_ports scan_out*]]
    }
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner {*}$options -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "$corner $delay $label: no path"
        continue
      }
      set path [lindex $paths 0]
      puts [format "%s %s %s: slack %.3f ns, %s -> %s" $corner $delay $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts ""
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
