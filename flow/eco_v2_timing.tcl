# Timing of the endpoints that the metal-only ECO touches, at one period and mode

set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
set period $::env(CORE_PERIOD)
set estimate [expr {$::env(TIMING_PARASITICS) eq "estimate"}]

# SPEF escapes dots as well as brackets, so names are matched without escapes.
set changed {}
set changed_plain {}
set in [open $::env(ECO_NETS) r]
while {[gets $in name] >= 0} {
  if {$name ne ""} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in $::env(TIMING_ODB)"
    }
    dict set changed $name $net
    dict set changed_plain [string map {\\ {}} $name] 1
  }
}
close $in

# Parasitics
# Routed wires are extracted, and each corner reads the SPEF with sign-off's
# capacitance scale (12% more at the slow corner, 12% less at the fast).
# Before routing, the changed nets have no wires: every other net takes the
# start database's extraction, and the changed nets a global route.
set spef $::env(TIMING_SPEF)
if {$estimate} {
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} else {
  source flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
set skipped_ids {}
foreach {corner factor} {slow 1.12 fast 0.88} {
  set in [open $spef r]
  set out [open [file rootname $spef]_$corner.spef w]
  set header 1
  set skipping 0
  set scaled 0
  while {[gets $in line] >= 0} {
    if {$header} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        set scaled 1
      } elseif {$estimate && [regexp {^(\*\d+)\s+(\S+)$} $line -> id name]
          && [dict exists $changed_plain [string map {\\ {}} $name]]} {
        dict set skipped_ids $id 1
      }
    }
    if {[string match {\*D_NET *} $line]} {
      set header 0
      set skipping [dict exists $skipped_ids [lindex [split $line] 1]]
    } elseif {$skipping && [string match {\*END*} $line]} {
      set skipping 0
      continue
    }
    if {!$skipping} {
      puts $out $line
    }
  }
  close $in
  close $out
  if {!$scaled} {
    error "no *C_UNIT line in $spef"
  }
  read_spef -corner $corner [file rootname $spef]_$corner.spef
  file delete [file rootname $spef]_$corner.spef
}
if {$estimate} {
  puts "eco timing: [dict size $skipped_ids] changed nets of the start left out of its extraction,\
    [dict size $changed] taken from the global route"
}

# The constraints are read after the parasitics, because the port budgets
# count from the mean clock arrival that the wires give.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/reset_receivers.tcl
time_reset_assertion

# Touched endpoints
# Every end that a changed net reaches, its clock pins aside
set sta_nets {}
dict for {name net} $changed {
  lappend sta_nets [sta::db_to_sta_net $net]
}
set ends {}
foreach pin [get_fanout -from $sta_nets -endpoints_only] {
  if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
    dict set ends [get_full_name $pin] $pin
  }
}
set end_pins [dict values $ends]
puts "eco timing: [dict size $ends] touched endpoints"
if {![dict size $ends]} {
  error "no changed net reaches an endpoint"
}

set report [open $::env(TIMING_REPORT) w]
puts $report "mode\tperiod\tcheck\tcorner\tslack\tendpoint\tstartpoint"
set worst {}
set negative 0

# Nets on setup paths within the margin go back to the mapping, which then
# gives them their spares first. The margin covers the detours that the
# routing between held wires adds to the global route's estimate.
set critical {}
set critical_margin 0.4
if {[info exists ::env(TIMING_CRITICAL_MARGIN)]} {
  set critical_margin $::env(TIMING_CRITICAL_MARGIN)
}
foreach {check corner} {setup slow setup fast hold slow hold fast} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set timed {}
  foreach path [find_timing_paths -to $end_pins -path_delay $delay -corner $corner \
      -group_path_count [expr {[llength $end_pins] + 1}] -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    dict set timed $end $slack
    puts $report [join [list $mode $period $check $corner [format %.4f $slack] $end \
      [get_full_name [get_property $path startpoint]]] \t]
    if {![dict exists $worst "$check $corner"] || $slack < [lindex [dict get $worst "$check $corner"] 0]} {
      dict set worst "$check $corner" [list $slack $end]
    }
    if {$slack < 0} {
      incr negative
    }
    if {$check eq "setup" && $slack < $critical_margin} {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          foreach net [get_nets -quiet -of_objects $pin] {
            dict set critical [get_full_name $net] 1
          }
        }
      }
    }
  }
  dict set timed_ends "$check $corner" $timed
  set untimed [expr {[dict size $ends] - [dict size $timed]}]
  if {[dict exists $worst "$check $corner"]} {
    lassign [dict get $worst "$check $corner"] slack end
    puts "eco timing $mode $period: $check $corner worst [format %.3f $slack] ns at $end,\
      [dict size $timed] ends timed, $untimed without a $check check"
  } else {
    puts "eco timing $mode $period: $check $corner no end timed, $untimed without a $check check"
  }
}

# New flops
# Each spare flop's data pin of the mode must be timed, and the clock
# arrival at the spare and at its sibling shows the skew between them.
set flop_pins {}
set in [open $::env(ECO_FLOPS) r]
while {[gets $in line] >= 0} {
  lassign [split $line \t] spare sibling
  if {$mode eq "func"} {
    lappend flop_pins [string map {\\ {}} $spare/D]
  } else {
    lappend flop_pins [string map {\\ {}} $spare/SCD] [string map {\\ {}} $sibling/SCD]
  }
  set arrivals {}
  foreach inst [list $spare $sibling] {
    set clock_pin [get_pins $inst/CLK]
    lappend arrivals [format %.3f [get_property $clock_pin arrival_max_rise]] [format %.3f [get_property $clock_pin arrival_min_rise]]
  }
  lassign $arrivals spare_late spare_early sibling_late sibling_early
  set spare_clock [string map {\\ {}} $spare/CLK]
  set sibling_clock [string map {\\ {}} $sibling/CLK]
  foreach {edge spare_time sibling_time} [list late $spare_late $sibling_late early $spare_early $sibling_early] {
    puts $report [join [list $mode $period clock_arrival $edge $spare_time $spare_clock $sibling_clock] \t]
    puts $report [join [list $mode $period clock_arrival $edge $sibling_time $sibling_clock $spare_clock] \t]
  }
  puts "eco timing $mode $period: clock at $spare [format %.3f $spare_late] late, [format %.3f $spare_early] early;\
    at its sibling $sibling [format %.3f $sibling_late] late, [format %.3f $sibling_early] early"
}
close $in
set missing 0
foreach name $flop_pins {
  foreach key {{setup slow} {hold fast}} {
    if {![dict exists [dict get $timed_ends $key] $name]} {
      puts "eco timing $mode $period: $name has no $key check"
      incr missing
    }
  }
}

# Electrical limits of the changed nets at the slow corner
# Slew and load count against 90% of their limits, because this extraction
# reads a few percent under sign-off's, which failed a tapped enable net at
# 2.513 ns of slew that this session had read as 2.442 ns against 2.507.
set limit_share 0.9
set limits 0
dict for {name net} $changed {
  set sta_net [sta::db_to_sta_net $net]
  if {[llength [get_pins -quiet -of_objects $sta_net]] < 2} {
    continue
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -net $sta_net -corner slow -digits 3
  set text [sta::redirect_string_end]
  set values {}
  set check ""
  foreach row [split $text \n] {
    if {[regexp {^max (slew|fanout|capacitance)} $row -> check]} {
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $row -> pin limit value slack state]} {
      if {$check ne "fanout" && $value > $limit_share * $limit} {
        set state VIOLATED
      }
      dict set values $check [list $value $limit $state]
      if {$state eq "VIOLATED"} {
        incr limits
      }
    }
  }
  set capacitance [expr {[$sta_net capacitance [sta::find_scene slow] max] * 1e12}]
  set limits_text {}
  foreach check {slew capacitance fanout} {
    if {[dict exists $values $check]} {
      lassign [dict get $values $check] value limit state
      lappend limits_text "$check $value of $limit $state"
    } else {
      lappend limits_text "$check unchecked"
    }
  }
  puts $report [join [list $mode $period electrical slow [format %.4f $capacitance] $name [join $limits_text {, }]] \t]
}
close $report
if {[info exists ::env(TIMING_CRITICAL)]} {
  set out [open $::env(TIMING_CRITICAL) w]
  foreach name [lsort [dict keys $critical]] {
    puts $out $name
  }
  close $out
  puts "eco timing $mode $period: [dict size $critical] nets on setup paths under $critical_margin ns"
}
puts "eco timing $mode $period: $negative negative slacks, $missing flop pins untimed, $limits electrical violations"

if {$::env(TIMING_JUDGE) && ($negative || $missing || $limits)} {
  error "touched endpoints fail at $period ns in $mode, see $::env(TIMING_REPORT)"
}
