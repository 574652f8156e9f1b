# Routing of the metal-only ECO's changed nets, with every other net held

set_thread_count $::env(NUM_CORES)
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed {}
set in [open $::env(ECO_NETS) r]
while {[gets $in name] >= 0} {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $in

# Held nets
# The router moves wires of other nets to make way, and keeps neither FIXED
# wires nor dont_touch nets. Special wires it leaves alone, so every net but
# the changed ones becomes special here, its wires and vias copied shape by
# shape. The session reads the patched DEF, the file that the new wiring is
# spliced into, so that both name the same nets and vias. Clock wires on
# Metal3 and up are copied wider by their non-default rule's extra spacing,
# which keeps the new wires as far from them as the rule asks.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  $net setSpecial
  incr held_nets
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    incr held_shapes
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    set layer [$shape getTechLayer]
    set box [$shape getBox]
    set grow 0
    if {$rule ne "NULL" && [$layer getRoutingLevel] >= 3} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
      }
    }
    odb::dbSBox_create $swire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
  }
  odb::dbWire_destroy $wire
}
puts "eco route: $held_nets nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Changed nets
# They have lost their wires in the patched DEF, so global routing takes
# only them, and detailed routing routes them between the held shapes.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(ECO_CONGESTION_REPORT)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Violations
# The widened clock copies overlap or crowd some held wires, which the
# router reports but never touches. Only a violation with a changed net
# among its sources counts here; the rule check of the read-back layout
# judges the real shapes.
if {![file exists $::env(ECO_DRC_REPORT)]} {
  error "no violation report in $::env(ECO_DRC_REPORT)"
}
set in [open $::env(ECO_DRC_REPORT) r]
set violations {}
while {[gets $in line] >= 0} {
  if {[string match "violation type:*" $line]} {
    lappend violations {}
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> names] && [llength $violations]} {
    lset violations end [split [string trim $names] " "]
  }
}
set held_only 0
set counted 0
foreach sources $violations {
  set own [expr {[llength $sources] == 0}]
  foreach source $sources {
    if {![string match net:* $source] || [dict exists $changed [string range $source 4 end]]} {
      set own 1
    }
  }
  if {$own} {
    incr counted
  } else {
    incr held_only
  }
}
close $in
puts "eco route: $counted violations on changed nets, $held_only between held shapes alone"
if {$counted > 0} {
  error "$counted violations on changed nets, see $::env(ECO_DRC_REPORT)"
}

# Antennas
# Long new wires can break the antenna rules. Only metal bridges mend them
# here, since no cell may be added.
proc changed_antennas {} {
  set count 0
  dict for {name _} $::changed {
    incr count [check_antennas -net $name]
  }
  return $count
}
set antennas [changed_antennas]
if {$antennas > 0} {
  puts "eco route: $antennas antenna violations on changed nets, mended by bridges"
  repair_antennas sg13g2_antennanp -jumper_only
  set antennas [changed_antennas]
}
puts "eco route: $antennas antenna violations on changed nets"
if {$antennas > 0} {
  error "$antennas antenna violations on changed nets"
}

# Result
# The copied shapes are odd in width where they came from patches, which
# DEF cannot write as special wires, and only the changed nets' wiring is
# taken from this file. So the held nets are made plain again, without wires.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
