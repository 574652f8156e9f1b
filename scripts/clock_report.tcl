# Clock arrival, skew and SRAM input hold of a layout after the clock tree

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && [file exists $::env(TIMING_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "parasitics: $parasitics, period core_clk [get_property [get_clocks core_clk] period] ns"

# Clock and latency of the rising edge at a clock pin, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}

set failed 0
foreach corner {slow fast} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    set found [arrival $pin $corner]
    if {$found eq ""} {
      continue
    }
    lassign $found clock time
    set kind [expr {[string match RM_IHPSG13_* $master] ? "SRAM" : "flops"}]
    dict lappend groups "$clock $kind" $time
  }
  puts "\n$corner corner: latency at register clock pins in ns"
  puts [format "%-20s %7s %7s %7s %7s %7s" group pins min mean max spread]
  set flop_mean ""
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-20s %7d %7.3f %7.3f %7.3f %7.3f" $key [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

# SRAM input hold, each pin at both corners
puts "\nHold at SRAM inputs"
puts [format "%-8s %-8s %6s %9s %9s" corner pins count worst negative]
foreach corner {slow fast} {
  set classes {}
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {[string match A_BIST* $name] || [string match A_CLK $name] || [string match A_DLY $name] || [string match A_BM* $name]} {
        continue
      }
      regsub {\[\d+\]} $name {} class
      set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
      if {![llength $paths]} {
        continue
      }
      dict lappend classes $class [get_property [lindex $paths 0] slack]
    }
  }
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    set negative [llength [lsearch -all -inline -regexp $slacks {^-}]]
    if {$negative} {
      incr failed
    }
    puts [format "%-8s %-8s %6d %9.3f %9d" $corner $class [llength $slacks] [tcl::mathfunc::min {*}$slacks] $negative]
  }
}
if {$failed} {
  puts "SRAM input hold: $failed pin groups miss"
  exit 1
}
puts "SRAM input hold: met at both corners"
