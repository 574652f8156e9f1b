# Routed-layout ECO: port buffers that repair took out, and hold at the SRAM
# and flop inputs that sign-off reads tighter than the flow's extraction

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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/reset_receivers.tcl
time_reset_assertion
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the routed wires
# The platform's RC script gives the via layers a tenth of the resistance
# in the kit's LEF, and the database keeps it from the earlier stages, so
# the LEF's values are set again before each extraction. The rules give
# nominal wires. Sign-off times the slow corner with 12% more capacitance
# and the fast corner with 12% less, so the SPEF is read at each corner
# with its capacitance unit scaled by that much.
proc read_routed_parasitics {} {
  source flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled [file rootname $::env(ECO_SPEF)]_$corner.spef
    set in [open $::env(ECO_SPEF) r]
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
    if {!$found} {
      error "no *C_UNIT line in $::env(ECO_SPEF)"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

read_routed_parasitics
puts "eco before: setup [format %.3f [worst_slack -max -corner slow]] hold [format %.3f [worst_slack -min -corner fast]]"

set touched {}
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Port buffers
# Sign-off wants a buffer between every switching input and the logic.
# Antenna diodes on the port net don't count as logic.
# Test ports are held by case analysis in every mode, so they never switch.
set constant_ports {test_mode scan_en}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set logic 0
  foreach iterm $iterms {
    if {![regexp {^sg13g2_(buf|inv|dlygate|s?dfrbp|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic || [$bterm getName] in $constant_ports} {
    continue
  }
  set pins {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  set port [$bterm getName]
  regsub -all {[^A-Za-z0-9]} $port _ base
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -buffer_name eco_port_buffer_$base -net_name eco_port_$base]
  set_dont_touch $buffer
  lappend touched $port eco_port_$base
  puts "eco port buffer on $port, [llength $pins] loads"
  incr count
}
puts "eco port buffers: $count"

# Setup
# The flow's repair sees no need on paths with 0.3 ns to spare, where the
# labeler's X1 gates drive up to 95 fF. Every X1 driver on a path inside
# the margin gets the next size up, unless it is held, as the spares and
# port buffers are. With the parasitics above, this script
# read the routed layout of release 1.1 7 to 50 ps below sign-off at its
# 20 worst setup ends, and at most 0.095 ns above it at any end with under
# 0.5 ns of sign-off slack, so the margin is 0.4 ns plus 0.1 ns.
set margin 0.5
set resize {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    if {[regexp {^(sg13g2_[a-z0-9]+)_1$} $cell -> base] && [llength [get_lib_cells -quiet ${base}_2]] > 0} {
      dict set resize [get_full_name $inst] ${base}_2
    }
  }
}
dict for {name cell} $resize {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
puts "eco setup: [dict size $resize] drivers one size up"

# Hold
# Every data pin under the margin at the fast corner gets a delay cell,
# where setup has room for it. With the parasitics above, this script read
# the routed layout of release 1.1 within 6 ps of sign-off at every end
# with under 0.1 ns of sign-off hold slack, so the margin is 0.06 ns plus
# 0.01 ns.
set margin 0.07
set count 0
set ends {}
set port_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    lappend port_ends [get_full_name $pin]
    continue
  }
  lappend ends [get_full_name $pin]
}
foreach name [lsort -unique $ends] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set setup [get_property $pin slack_max]
  if {$setup < 1.0} {
    puts "eco hold: $name left, setup slack [format %.3f $setup] ns"
    continue
  }
  incr count
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
  set_dont_touch $buffer
  set driver_net [[[$block findITerm $name] getNet] getName]
  lappend touched $driver_net eco_hold_net_$count
  puts "eco hold delay before $name"
}
puts "eco hold delays: $count"

# Output ports under the margin get a buffer ahead of their port buffer,
# where setup has room. In shift the forwarded clock s_axil_aclk is such a
# port, timed as data against the mean core_clk arrival, and it is the
# forwarded clock in func too, where a buffer takes less of the control
# outputs' hold than a delay cell would.
set count 0
foreach name [lsort -unique $port_ends] {
  set port_buffer NULL
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$port_buffer getMaster] getName]]} {
    puts "eco hold: port $name left, no port buffer"
    continue
  }
  set pin [get_pins [$port_buffer getName]/A]
  set setup [get_property $pin slack_max]
  if {$setup < 1.0} {
    puts "eco hold: port $name left, setup slack [format %.3f $setup] ns"
    continue
  }
  incr count
  set driver_net [[[$port_buffer findITerm A] getNet] getName]
  $port_buffer setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin \
    -buffer_name eco_port_hold_$count -net_name eco_port_hold_net_$count]
  $port_buffer setDoNotTouch 1
  set_dont_touch $buffer
  lappend touched $driver_net eco_port_hold_net_$count
  puts "eco hold buffer before the port buffer of $name"
}
puts "eco port hold buffers: $count"

# Place and route the new cells
detailed_placement
check_placement
global_connect
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 0
if {![file exists $::env(ECO_DRC_REPORT)] || [file size $::env(ECO_DRC_REPORT)] > 0} {
  puts "eco route: violations or no report in $::env(ECO_DRC_REPORT)"
  exit 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result
read_routed_parasitics
puts "eco after: setup [format %.3f [worst_slack -max -corner slow]] hold [format %.3f [worst_slack -min -corner fast]]"
write_db $::env(ECO_OUTPUT)
