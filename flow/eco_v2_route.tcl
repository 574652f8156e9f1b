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

# Pins of the new connections
# A spare's output was open when the layout was routed, so other nets may
# run over it on Metal2 and leave the router no way in. A net with Metal1,
# Via1 or Metal2 within 0.3 um of a newly connected pin is not held: it
# keeps its wires as plain routing, which the router may move aside.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {10 * $dbu}]
set margin [expr {round(0.3 * $dbu)}]
set pin_boxes {}
set in [open $::env(ECO_PINS) r]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $pin on $name"
  }
  set box [[$inst findITerm $pin] getBBox]
  set near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $near x0 y0 x1 y1
  for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
    for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
      dict lappend pin_boxes $i,$j $near
    }
  }
}
close $in

proc near_new_pin {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {[[$via getBottomLayer] getRoutingLevel] > 1} {
      return 0
    }
  } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
    return 0
  }
  # Every tile that the shape covers, since a long wire crosses several
  set box [$shape getBox]
  for {set i [expr {[$box xMin] / $::tile}]} {$i <= [$box xMax] / $::tile} {incr i} {
    for {set j [expr {[$box yMin] / $::tile}]} {$j <= [$box yMax] / $::tile} {incr j} {
      if {![dict exists $::pin_boxes $i,$j]} {
        continue
      }
      foreach near [dict get $::pin_boxes $i,$j] {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set held_nets 0
set held_shapes 0
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  if {$wire ne "NULL" && [$net getSigType] ne "CLOCK"} {
    set near 0
    $shape_iterator begin $wire
    while {!$near && [$shape_iterator next $shape]} {
      set near [near_new_pin $shape]
    }
    if {$near} {
      dict set released [$net getName] 1
      continue
    }
  }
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
puts "eco route: $held_nets nets held with $held_shapes shapes, [dict size $changed] nets to route,\
  [dict size $released] nets beside new pins left movable"
set out [open $::env(ECO_RELEASED) w]
foreach name [dict keys $released] {
  puts $out $name
}
close $out
set routed [dict merge $changed $released]

# Changed nets
# They have lost their wires in the patched DEF, so global routing takes
# only them and the movable nets, and detailed routing routes them between
# the held shapes.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(ECO_CONGESTION_REPORT)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Violations
# The widened clock copies overlap or crowd some held wires and blockages,
# which the router reports but never touches. Only a violation with a
# changed or movable net among its sources counts here; the rule check of
# the read-back layout judges the real shapes.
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
    if {[string match net:* $source] && [dict exists $routed [string range $source 4 end]]} {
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
puts "eco route: $counted violations on changed or movable nets, $held_only between held shapes alone"
if {$counted > 0} {
  error "$counted violations on changed or movable nets, see $::env(ECO_DRC_REPORT)"
}

# Antennas
# Long new wires can break the antenna rules. Only metal bridges mend them
# here, since no cell may be added.
proc changed_antennas {} {
  set count 0
  dict for {name _} $::routed {
    incr count [check_antennas -net $name]
  }
  return $count
}
set antennas [changed_antennas]
if {$antennas > 0} {
  puts "eco route: $antennas antenna violations on changed or movable nets, mended by bridges"
  repair_antennas sg13g2_antennanp -jumper_only
  set antennas [changed_antennas]
}
puts "eco route: $antennas antenna violations on changed or movable nets"
if {$antennas > 0} {
  error "$antennas antenna violations on changed or movable nets"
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
