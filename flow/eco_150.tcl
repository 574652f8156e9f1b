# Timing ECO round at the raised clock, on a copy of the routed database

set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set step $::env(ECO_STEP)
set mode $::env(MODE)
set round $::env(ECO_ROUND)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set prefix $::env(ECO_DIR)/round_${round}_$mode
set fill_cells $::env(FILL_CELLS)

# Parasitics
# The rules give nominal wires. Sign-off times the slow corner with the
# capacitance 12% higher and the fast corner 12% lower, so the extraction is
# read twice with the SPEF's capacitance unit scaled by that much.
proc scaled_spef {source target factor} {
  set in [open $source r]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    error "no *C_UNIT line in $source"
  }
  fcopy $in $out
  close $in
  close $out
}

proc extract {name} {
  set scale $::env(ECO_RC_SCALE)
  # The platform's RC script gives the vias a tenth of the LEF's resistance
  source $::env(FLOW_SCRIPTS)/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $name.spef
  scaled_spef $name.spef ${name}_max.spef [expr {1.0 + $scale}]
  scaled_spef $name.spef ${name}_min.spef [expr {1.0 - $scale}]
  read_spef -corner slow ${name}_max.spef
  read_spef -corner fast ${name}_min.spef
  file delete $name.spef ${name}_max.spef ${name}_min.spef
}

# The constraints are read after the parasitics, because the port budgets
# count from the mean clock arrival that the wires give.
extract $prefix
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/reset_receivers.tcl
time_reset_assertion

# Instances by unit
# The unit is the first level of the flattened name, or the lane.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name [get_property $pin instance]]
  regsub -all {\\} $name {} name
  if {[regexp {^(g_lane\[\d+\])} $name -> lane]} {
    return $lane
  }
  return [lindex [split $name .] 0]
}

# Bus indices in names are escaped for the pattern matching of get_pins.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Figures and endpoint lists
# Setup counts at the slow corner, hold at both. The endpoint list holds
# every end within half a nanosecond of the setup margin and within 0.1 ns
# of the hold margin, so that a round also shows what is about to fail.
proc write_figures {file} {
  global setup_margin hold_margin mode round
  set out [open $file w]
  puts $out "mode $mode"
  puts $out "round $round"
  puts $out "period [get_property [get_clocks core_clk] period]"
  puts $out "setup_wns [worst_slack -max -corner slow]"
  puts $out "setup_tns [total_negative_slack -max -corner slow]"
  puts $out "hold_wns_slow [worst_slack -min -corner slow]"
  puts $out "hold_wns_fast [worst_slack -min -corner fast]"
  puts $out "hold_tns_fast [total_negative_slack -min -corner fast]"
  set setup_ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000000 -endpoint_path_count 1]
  puts $out "setup_under_margin [llength $setup_ends]"
  set hold_ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
      dict set hold_ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  puts $out "hold_under_margin [dict size $hold_ends]"
  close $out
}

proc write_endpoints {file} {
  global setup_margin hold_margin
  set out [open $file w]
  puts $out "check\tcorner\tslack\tendpoint\tstartpoint\tgroup"
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$setup_margin + 0.5}] -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [join [list setup slow [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_name [get_property $path endpoint_clock]]] \t]
  }
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$hold_margin + 0.1}] -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      puts $out [join [list hold $corner [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_name [get_property $path endpoint_clock]]] \t]
    }
  }
  close $out
}

proc write_paths {file} {
  report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 3 > $file
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 \
      -fields {capacitance slew fanout} -digits 3 >> $file
  }
}

# Instance table for the count of touched cells, fill cells aside
proc write_instances {file} {
  global block fill_cells
  set out [open $file w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out "[$inst getName] $master $x $y [$inst getOrient]"
  }
  close $out
}

write_figures $prefix.figures
write_endpoints $prefix.ends
write_paths $prefix.paths
puts "eco round $round $mode: setup [format %.3f [worst_slack -max -corner slow]] ns\
  tns [format %.3f [total_negative_slack -max -corner slow]] ns,\
  hold slow [format %.3f [worst_slack -min -corner slow]] fast [format %.3f [worst_slack -min -corner fast]] ns"
if {$mode eq "func"} {
  write_instances $::env(ECO_DIR)/round_$round.instances
  write_sdc $prefix.sdc
}
if {$step eq "report"} {
  exit
}

# The repair runs in func mode, and takes the hold ends of shift from the
# list that the report of this round wrote in that mode.
if {$mode ne "func"} {
  error "the repair step runs in func mode"
}

# Frozen parts
# The clock tree, the port buffers and the macros stay as they are.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(slgcp|sdfrbpq|sdfrbp|dfrbp)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
source $::env(FLOW_SCRIPTS)/keep_port_buffers.tcl
puts "eco frozen: $clock_nets clock nets"

# Causes of the setup groups
# A group is the ends of one path group in one unit. Its worst path names
# the cause: a stage that its driver is too weak for, a long wire (a hop
# of over 150 um between cells), a chain of buffers that repair left, or
# plain depth of logic.
# Distance in microns from a driver pin to a load pin, taken between the
# centers of their cells or the port
proc hop {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places {}
  foreach pin [list $from $to] {
    if {[get_property $pin is_port]} {
      set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
      set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    }
    lappend places [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $places x0 y0 x1 y1
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}
}

proc path_stages {path} {
  set stages {}
  set previous_arrival 0.0
  set previous_output ""
  set input_arrival ""
  set input_pin ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous_output $pin
      set previous_arrival $arrival
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_pin $pin
      set input_arrival $arrival
      continue
    }
    if {$input_pin ne "" && $previous_output ne ""} {
      set wire [expr {$input_arrival - $previous_arrival}]
      set cell [expr {$arrival - $input_arrival}]
      lappend stages [list [get_full_name [get_property $pin instance]] [get_property [get_property $pin instance] ref_name] \
        $cell $wire [get_full_name $previous_output] [hop $previous_output $pin]]
    }
    set previous_output $pin
    set previous_arrival $arrival
    set input_pin ""
  }
  return $stages
}

proc path_cause {path} {
  set stages [path_stages $path]
  set weak {}
  set long {}
  set chain 0
  set longest_chain 0
  foreach stage $stages {
    lassign $stage inst cell delay wire driver distance
    if {$delay > 0.3 && [regexp {_(1|2)$} $cell]} {
      lappend weak $inst
    }
    if {$distance > 150} {
      lappend long $inst
    }
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      incr chain
      set longest_chain [expr {max($longest_chain, $chain)}]
    } else {
      set chain 0
    }
  }
  set causes {}
  if {[llength $weak]} {
    lappend causes "weak driver ([llength $weak] stages over 0.3 ns on size 1 or 2)"
  }
  if {[llength $long]} {
    lappend causes "long wire ([llength $long] hops over 150 um)"
  }
  if {$longest_chain >= 3} {
    lappend causes "buffer chain ($longest_chain in a row)"
  }
  if {![llength $causes]} {
    lappend causes "logic depth ([llength $stages] stages)"
  }
  return $causes
}

set groups {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  set key "[get_name [get_property $path endpoint_clock]] [unit_of $end]"
  if {[dict exists $groups $key]} {
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
    continue
  }
  dict set groups $key count 1
  dict set groups $key slack [get_property $path slack]
  dict set groups $key ends "[get_full_name $end] from [get_full_name [get_property $path startpoint]]"
  dict set groups $key endpoint [get_full_name $end]
  dict set groups $key causes [path_cause $path]
}
set moves {swap}
set cause_file [open $prefix.causes w]
dict for {key group} $groups {
  set causes [dict get $group causes]
  set line "setup $key: [dict get $group count] ends, worst [format %.3f [dict get $group slack]] ns\
    at [dict get $group ends]: [join $causes {, }]"
  puts $cause_file $line
  puts "eco cause $line"
  foreach cause $causes {
    switch -glob -- $cause {
      "weak driver*" { lappend moves size }
      "long wire*" { lappend moves buffer size move }
      "buffer chain*" { lappend moves unbuffer }
      "logic depth*" { lappend moves size }
    }
  }
}

# Hold ends of both modes
set hold_pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $hold_pins $name] || $slack < [dict get $hold_pins $name]} {
      dict set hold_pins $name $slack
    }
  }
}
set shift_ends $::env(ECO_DIR)/round_${round}_shift.ends
if {![file exists $shift_ends]} {
  error "no endpoint list of shift mode in $shift_ends"
}
set in [open $shift_ends r]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] check corner slack name
  if {$check eq "hold" && $slack < $hold_margin && (![dict exists $hold_pins $name] || $slack < [dict get $hold_pins $name])} {
    dict set hold_pins $name $slack
  }
}
close $in
dict for {name slack} $hold_pins {
  if {[llength [get_ports -quiet [escaped $name]]]} {
    set kind "output port"
  } elseif {[regexp {/SCD$} $name]} {
    set kind "scan input"
  } elseif {[regexp {/A_(DIN|ADDR|BM|MEN|WEN|REN)} $name]} {
    set kind "SRAM input"
  } else {
    set kind "register input"
  }
  puts $cause_file "hold $kind: $name [format %.3f $slack] ns"
  puts "eco cause hold $kind: $name [format %.3f $slack] ns"
}
close $cause_file

if {![dict size $groups] && ![dict size $hold_pins]} {
  puts "eco round $round: nothing under the margins"
  exit
}

# Edits
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Setup
# Repair takes only the kinds of move that the causes call for, never
# rebuilds logic, copies registers or changes the clock tree.
if {[dict size $groups]} {
  set moves [lsort -unique $moves]
  puts "eco setup moves: $moves"
  repair_timing -setup -setup_margin $setup_margin -sequence [join [lsearch -all -inline -not $moves move] ,] -skip_remap -skip_gate_cloning \
    -skip_last_gasp -skip_cell_moves -copy_registers off -verbose
}

# Moves
# A single-load cell between two hops of over 50 um on a group's worst path moves
# to the middle of its driver and its load, where that shortens the way by
# more than 10 um. Detailed placement then puts it on a legal site.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set moved_cells 0
if {"move" in $moves} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {key group} $groups {
    if {![string match "*long wire*" [dict get $group causes]]} {
      continue
    }
    set end [get_pins -quiet [escaped [dict get $group endpoint]]]
    if {![llength $end]} {
      set end [get_ports [escaped [dict get $group endpoint]]]
    }
    set path [find_timing_paths -path_delay max -corner slow -to $end]
    set stages [path_stages $path]
    for {set index 0} {$index < [llength $stages] - 1} {incr index} {
      lassign [lindex $stages $index] name cell delay wire driver distance
      set next_distance [lindex $stages [expr {$index + 1}] 5]
      if {$distance < 50 || $next_distance < 50} {
        continue
      }
      set inst [$block findInst $name]
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set out_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend out_nets [$iterm getNet]
        }
      }
      if {[llength $out_nets] != 1 || [llength [[lindex $out_nets 0] getITerms]] != 2} {
        continue
      }
      set driver_pin [get_pins -quiet [escaped $driver]]
      if {![llength $driver_pin]} {
        continue
      }
      set from [center [sta::sta_to_db_inst [get_property $driver_pin instance]]]
      set to [center [$block findInst [lindex [lindex $stages [expr {$index + 1}]] 0]]]
      set here [center $inst]
      set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
      set way_now [expr {abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1]) \
        + abs([lindex $here 0] - [lindex $to 0]) + abs([lindex $here 1] - [lindex $to 1])}]
      set way_then [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
      if {$way_now - $way_then < 10 * $dbu} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [lindex $middle 0] - [lindex $here 0]}] [expr {$y + [lindex $middle 1] - [lindex $here 1]}]
      incr moved_cells
      puts "eco move: $name, [format %.1f [expr {($way_now - $way_then) / double($dbu)}]] um shorter"
    }
  }
}
puts "eco moves: $moved_cells"

# Hold
# A delay cell goes in front of each end under the hold margin, where setup
# has 0.6 ns over its margin, more than the 0.3 to 0.5 ns that the cell adds
# at the slow corner. An output port gets it in front of its port buffer.
set delay_cell sg13g2_dlygate4sd1_1
set count 0
dict for {name slack} $hold_pins {
  set port [get_ports -quiet [escaped $name]]
  if {[llength $port]} {
    set port_buffer NULL
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer eq "NULL"} {
      puts "eco hold: port $name left, no port buffer"
      continue
    }
    set pin [get_pins [$port_buffer getName]/A]
  } else {
    set pin [get_pins [escaped $name]]
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    puts "eco hold: $name left, its net [$net getName] belongs to the frozen clock network"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $setup_margin + 0.6} {
    puts "eco hold: $name left, setup slack [format %.3f $setup] ns"
    continue
  }
  incr count
  set driver [get_property $pin instance]
  set held [[sta::sta_to_db_inst $driver] isDoNotTouch]
  [sta::sta_to_db_inst $driver] setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_r${round}_$count -net_name eco_hold_r${round}_net_$count]
  [sta::sta_to_db_inst $driver] setDoNotTouch $held
  set_dont_touch $buffer
  puts "eco hold: delay cell before [get_full_name $pin]"
}
puts "eco hold delay cells: $count"

# Placement
# Cells that kept their size and place are held while the new, resized and
# moved ones are legalized, so that no other cell moves.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of every new, resized or moved cell are routed again.
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco edits: $added added, $removed removed, $resized resized, $moved moved, [dict size $touched] nets to route"
if {$added + $removed + $resized + $moved == 0} {
  puts "eco round $round: no edit could be made"
  exit
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Routing
global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $prefix.drc.rpt -verbose 0
filler_placement $fill_cells
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
puts "eco round $round: wrote $::env(ECO_OUTPUT)"
