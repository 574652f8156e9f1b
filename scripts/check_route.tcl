# Figures of the routed layout in one mode, for scripts/check_route.py

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTE_ODB)
set mode $::env(MODE)
set block [ord::get_db_block]

if {$mode eq "func"} {
  # Macro placement
  # Legality of every instance, then the place of each macro.
  puts "check_route placement begin"
  if {[catch {check_placement -verbose} message]} {
    puts "check_route placement ERROR $message"
  }
  puts "check_route placement end"

  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    puts [format "check_route macro %s %s %s %.3f %.3f %d %d" [$inst getName] [$inst getOrient] [$inst getPlacementStatus] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $inside $on_grid]
  }
  set overlaps 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] other u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        puts "check_route overlap $name $other"
        incr overlaps
      }
    }
  }
  puts "check_route macros [llength $macros] overlaps $overlaps"

  # Supply connections
  # Every power and ground pin of every instance must sit on a supply net,
  # and each supply net must reach its pins through the grid.
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        if {$open_supply < 20} {
          puts "check_route open_supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_supply
      }
    }
  }
  puts "check_route supply_pins_open $open_supply"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    puts "check_route power_grid begin [$net getName]"
    set status [catch {check_power_grid -net [$net getName]} message]
    puts "check_route power_grid end [$net getName] $status $message"
  }

  # Routed nets
  # A signal net with two or more pins must have routed wire.
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
      if {$unrouted < 20} {
        puts "check_route unrouted_net [$net getName]"
      }
      incr unrouted
    } else {
      incr routed
    }
  }
  puts "check_route nets_routed $routed unrouted $unrouted"
  puts "check_route design_is_routed [design_is_routed]"
}

# Constraints
# The markers bound the warnings of reading the SDC, which the checker counts.
set ::clock_tree_built 1
puts "check_route sdc begin"
read_sdc $::env(SDC_FILE)
puts "check_route sdc end"
set_propagated_clock [all_clocks]

# Unconstrained endpoints
# An endpoint that the timer leaves without a check still counts as timed
# when a path delay bounds it, as set_max_delay does for the reset inputs,
# and a port that carries a generated clock is a clock, not data.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set setup_report $::env(REPORT_DIR)/check_route_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report

proc endpoint_bounded {name} {
  set objects [get_pins -quiet $name]
  if {$objects eq ""} {
    set objects [get_ports -quiet $name]
  }
  if {$objects eq ""} {
    return 0
  }
  foreach path [find_timing_paths -to $objects -path_delay max] {
    if {[get_property $path slack] < 1e20} {
      return 1
    }
  }
  return 0
}

set report [open $setup_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    puts "check_route setup_warning $count $what"
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    if {$name in $clock_ports} {
      set verdict clock
    } elseif {[endpoint_bounded $name]} {
      set verdict bounded
    } else {
      set verdict open
    }
    puts "check_route endpoint $verdict $name"
  } elseif {[string trim $line] ne ""} {
    puts "check_route setup_line $line"
  }
}
close $report
puts "check_route unconstrained done"

# Parasitics
# Mode func extracts and writes the SPEF, and shift reads the same wires.
# The via layers get the resistance of the kit's LEF again, since the
# platform's RC script and the database hold a tenth of it, and each corner
# reads the SPEF with the capacitance that sign-off gives it: 12% more at
# slow, 12% less at fast.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$mode eq "func"} {
  source flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "check_route extraction ERROR $message"
    exit 1
  }
  write_spef $::env(ROUTE_SPEF)
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled [file rootname $::env(ROUTE_SPEF)]_${mode}_$corner.spef
  set in [open $::env(ROUTE_SPEF) r]
  set out [open $scaled w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    puts "check_route extraction ERROR no *C_UNIT line in $::env(ROUTE_SPEF)"
    exit 1
  }
  read_spef -corner $corner $scaled
  file delete $scaled
}

# Slack
foreach corner {slow fast} {
  puts [format "check_route slack setup %s %s %.4f" $mode $corner [worst_slack -max -corner $corner]]
  puts [format "check_route slack hold %s %s %.4f" $mode $corner [worst_slack -min -corner $corner]]
}


# Reset assertion
# Every receiver of a reset's assertion, through the flops' clear and preset
# arcs, by kind (flow/reset_receivers.tcl). The slack above leaves those
# arcs out and holds the release alone.
# Rows of slack, class, receiver and start for the paths of one query, read
# before the next query, which invalidates them. Paths from a synchronizer
# are left to the queries from it when others is set.
proc reset_rows {paths others} {
  global reset_kinds
  set rows {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set receiver [get_full_name $pin]
    if {[regexp {/(RESET_B|SET_B)$} $receiver]} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set launch other
    regexp {^u_(core|control)_reset_sync\.} $start -> launch
    if {$others && $launch ne "other"} {
      continue
    }
    if {[get_property $pin is_port]} {
      set class port
    } elseif {[regexp {/SCD$} $receiver]} {
      set class scan
    } else {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        set class macro
      } elseif {![[$inst getMaster] isSequential] || $launch eq "other"} {
        set class other
      } else {
        set name [$inst getName]
        if {![info exists reset_kinds($name)]} {
          set reset_kinds($name) [list [instance_resets $inst] [instance_clock $inst]]
        }
        lassign $reset_kinds($name) resets clock
        set class [reset_receiver_kind $launch $resets $clock]
      }
    }
    lappend rows [list [get_property $path slack] $class $receiver $start]
  }
  return $rows
}

if {$mode eq "func"} {
  source flow/reset_receivers.tcl
  set ::sta_preset_clear_arcs_enabled 1
  set clear_pins [get_pins -quiet {*/RESET_B */SET_B}]
  puts "check_route reset_clear_pins [llength $clear_pins]"
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      # The worst path to each receiver from each synchronizer, so that a
      # receiver that one reset holds is still judged for the other, and
      # from anywhere else through a clear pin.
      set rows {}
      foreach source {core control} {
        set from [get_cells -quiet u_${source}_reset_sync.*]
        if {![llength $from]} {
          puts "check_route reset_source_missing $source"
          continue
        }
        lappend rows {*}[reset_rows [find_timing_paths -from $from -through $clear_pins -path_delay $delay \
                                      -corner $corner -group_path_count 1000000 -endpoint_path_count 1] 0]
      }
      lappend rows {*}[reset_rows [find_timing_paths -through $clear_pins -path_delay $delay -corner $corner \
                                    -group_path_count 1000000 -endpoint_path_count 1] 1]
      set rows [lsort -real -index 0 $rows]
      foreach class {held core_data scan domain macro port other} {
        set count 0
        set negative 0
        set worst none
        foreach row $rows {
          if {[lindex $row 1] ne $class} {
            continue
          }
          if {$worst eq "none"} {
            set worst [format %.4f [lindex $row 0]]
          }
          incr count
          if {[lindex $row 0] < 0.0} {
            incr negative
          }
        }
        puts "check_route reset_assertion $kind $corner $class $count $negative $worst"
      }
      set listed {}
      foreach row $rows {
        lassign $row slack class receiver start
        if {[dict exists $listed $class] && [dict get $listed $class] >= 5} {
          continue
        }
        dict incr listed $class
        puts [format "check_route reset_receiver %s %s %s %.4f %s %s" $kind $corner $class $slack $receiver $start]
      }
    }
  }
}
