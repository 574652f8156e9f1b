# Scan chains stitched by location, and the scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc ::scan_location {inst} {
  return [$inst getLocation]
}

proc ::scan_reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::scan_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The net inside an input port, past the buffer that port buffering put there
proc ::scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [::scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  return $net
}

# The pin that drives an output port, past its buffer
proc ::scan_output_sink {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [::scan_driver $net]
  if {$driver ne "" && [::scan_is_buffer [$driver getInst]]} {
    return [list iterm [[$driver getInst] findITerm A]]
  }
  return [list bterm $bterm]
}

# Scan flops and the first stages of the reset synchronizers
# Spare flops stay out of the chains, since a late change may take any of them.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

set reset_nets {}
foreach port {core_rst_n s_axil_aresetn} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    lappend reset_nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [::scan_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
}
set first_stages {}
set second_stage {}
foreach inst $flops {
  if {[[$inst findITerm D] getNet] in $reset_nets} {
    lappend first_stages $inst
  }
}
foreach first $first_stages {
  set q [[$first findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && $inst in $flops} {
      dict set second_stage $first $inst
    }
  }
}

# Chains as wedges around the south test window
# Each wedge is walked outwards on its west half and back on its east half,
# so that its first and last flops sit next to the test pins.
set pin_x {}
set pin_y {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [[$block findBTerm $port] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend pin_y [$box yMin]
  }
}
set center_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
set center_y [tcl::mathfunc::min {*}$pin_y]

set polar {}
foreach inst $flops {
  lassign [::scan_location $inst] x y
  set dx [expr {$x - $center_x}]
  set dy [expr {$y - $center_y}]
  lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set polar [lsort -real -decreasing -index 1 $polar]

set band [expr {60.0 * $dbu}]
proc ::scan_walk {members band outward} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {int([lindex $member 2] / $band)}] $member
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap member $row { lindex $member 0 }]
    set flip [expr {!$flip}]
  }
  return $order
}

set chains {}
set total [llength $polar]
for {set index 0} {$index < $chain_count} {incr index} {
  set first [expr {$index * $total / $chain_count}]
  set last [expr {($index + 1) * $total / $chain_count - 1}]
  set wedge [lrange $polar $first $last]
  set half [expr {[llength $wedge] / 2}]
  set west [lrange $wedge 0 [expr {$half - 1}]]
  set east [lrange $wedge $half end]
  lappend chains [concat [::scan_walk $west $band 1] [::scan_walk $east $band 0]]
}

# A synchronizer's first stage is followed by its second stage, so that no
# chain ends on it and its output feeds nothing else in shift.
dict for {first second} $second_stage {
  set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second }]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $first]
    if {$at >= 0} {
      set chain [linsert $chain [expr {$at + 1}] $second]
    }
    set chain
  }]
}
foreach first $first_stages {
  foreach chain $chains {
    if {[lindex $chain end] eq $first} {
      error "scan chain ends on the synchronizer stage [$first getName]"
    }
  }
}

# Stitching
set lengths {}
set index 0
foreach chain $chains {
  set net [::scan_input_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    ::scan_reconnect [$inst findITerm SCD] $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $q connect $net
    }
  }
  lassign [::scan_output_sink $block "scan_out\[$index\]"] kind sink
  set old [$sink getNet]
  if {$kind eq "iterm"} {
    ::scan_reconnect $sink $net
  } else {
    # Port buffering passed over the tied scan outputs, and every port
    # switches through a buffer of its own.
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
    set box [$sink getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $sink disconnect
    set net [odb::dbNet_create $block "scan_out_$index"]
    $sink connect $net
    [$buffer findITerm X] connect $net
  }
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  lappend lengths [llength $chain]
  incr index
}
puts "Scan chains: [llength $chains], lengths [lsort -integer -unique $lengths]"

# scan_en tree
# Liberty limits every net to a fan-out of eight, so scan_en reaches its
# sinks through a tree of buffers built by recursive bisection of their places.
proc ::scan_split {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] [::scan_split [lrange $sorted $half end] $limit]]
}

set root [::scan_input_net $block scan_en]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [::scan_location [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}
set fanout 8
set buffer_master [$db findMaster sg13g2_buf_4]
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  set parents {}
  set group 0
  foreach cluster [::scan_split $sinks $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / double([llength $cluster]))}]
    set name "scan_en_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach sink $cluster {
      ::scan_reconnect [lindex $sink 0] $net
    }
    lappend parents [list [$buffer findITerm A] $x $y]
    incr group
    incr buffers
  }
  set sinks $parents
  incr level
}
foreach sink $sinks {
  ::scan_reconnect [lindex $sink 0] $root
}
puts "scan_en tree: $buffers buffers in $level levels"

# Supply pins of the inserted buffers
# Instances created by odb get no supply nets, and the scan output buffers
# kept none up to the routed database.
global_connect
