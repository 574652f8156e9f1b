# Reset assertion

# Both resets are asserted on a clock edge, and a flop that one clears
# passes its new value on like data. The flops' clear and preset arcs are
# timed for that, to every receiver that must see the change before its next
# capture edge. Three kinds of receiver are left out, because what they
# capture then does not matter:
# - a flop that the same synchronizer clears, since its clear overrides the
#   capture until the release, which recovery and removal time;
# - behind the core reset, a core_clk flop without a reset or a clock gate's
#   latch, which holds an unknown value after every core reset, as after
#   power-up;
# - a scan flop's scan data pin, which func mode never selects.

# Synchronizers that reach an instance pin, through buffers and gates:
# core, control, tie (no reset) or other.
proc reset_sources {iterm} {
  global reset_net_sources
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return tie
  }
  set name [$net getName]
  if {[info exists reset_net_sources($name)]} {
    return $reset_net_sources($name)
  }
  set sources {}
  if {[$net getSigType] in {POWER GROUND}} {
    set sources tie
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set sources other
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^u_(core|control)_reset_sync\.} [$inst getName] -> domain]} {
        set sources $domain
      } elseif {[regexp {^sg13g2_tie(hi|lo)} $master]} {
        set sources tie
      } elseif {[regexp {^sg13g2_(buf|inv|and2|and3|nand2|nor2|or2)_} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend sources {*}[reset_sources $input]
          }
        }
      } else {
        set sources other
      }
    }
  }
  set reset_net_sources($name) [lsort -unique $sources]
  return $reset_net_sources($name)
}

# Synchronizers that clear or preset an instance. A clock gate's latch has
# no such pin and counts as tied.
proc instance_resets {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend sources {*}[reset_sources $iterm]
    }
  }
  if {![llength $sources]} {
    return tie
  }
  return [lsort -unique $sources]
}

# Kind of a sequential receiver for an assertion from one synchronizer:
# held, core_data or domain (must meet).
proc reset_receiver_kind {launch resets clock} {
  if {$launch in $resets} {
    return held
  }
  if {$launch eq "core" && $resets eq "tie" && $clock eq "core_clk"} {
    return core_data
  }
  return domain
}

proc instance_clock {inst} {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL"} {
    return none
  }
  set names {}
  foreach clock [get_property [sta::db_to_sta_pin $clk] clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort $names] ,]
}

# Switch the arcs on and leave out the receivers above. Run after the
# constraints are read, in func mode.
proc time_reset_assertion {} {
  if {[info exists ::env(MODE)] && $::env(MODE) ne "func"} {
    return
  }
  set ::sta_preset_clear_arcs_enabled 1
  set clears {core {} control {} both {}}
  set exempt {core {} control {} both {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set resets [instance_resets $inst]
    set core [expr {"core" in $resets}]
    set control [expr {"control" in $resets}]
    if {$core || $control} {
      set group [expr {$core && $control ? "both" : ($core ? "core" : "control")}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          dict lappend clears $group [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set clock [instance_clock $inst]
    set core_kind [reset_receiver_kind core $resets $clock]
    set control_kind [reset_receiver_kind control $resets $clock]
    # Data pins alone, so that recovery and removal stay timed
    set data {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B}} {
        lappend data [sta::db_to_sta_pin $iterm]
      }
    }
    if {$core_kind ne "domain"} {
      dict lappend exempt core {*}$data
    }
    if {$control_kind ne "domain"} {
      dict lappend exempt control {*}$data
    }
    if {$core_kind ne "domain" && $control_kind ne "domain"} {
      dict lappend exempt both {*}$data
    }
  }
  foreach group {core control both} {
    set pins [dict get $clears $group]
    set ends [dict get $exempt $group]
    if {[llength $pins] && [llength $ends]} {
      set_false_path -through $pins -to $ends
    }
  }
  set scan_pins [get_pins -quiet */SCD]
  set all_clears [concat {*}[dict values $clears]]
  if {[llength $scan_pins] && [llength $all_clears]} {
    set_false_path -through $all_clears -to $scan_pins
  }
  puts "Reset assertion timed: [llength [dict get $clears core]] core, [llength [dict get $clears control]] control and [llength [dict get $clears both]] shared clear pins, [llength [dict get $exempt core]] and [llength [dict get $exempt control]] receiver pins left out"
}
