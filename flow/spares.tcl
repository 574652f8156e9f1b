# Spare cell islands, on the sites that the floorplan chose for them

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOOR_DIR)/islands.tcl

# Clock nets
# Spare flops hang on the clock from the start, so that the tree builder
# takes them as sinks. The control registers are placed well away from the
# control pins, so the islands within 300 um of the axi_clk registers' middle
# hold one flop on each clock, and every other island two on core_clk.
set core_clock [[$block findBTerm core_clk] getNet]
set axi_source [lindex [get_property [get_clocks axi_clk] sources] 0]
set axi_clock [[sta::sta_to_db_pin $axi_source] getNet]
set axi_reach [expr {300 * $dbu}]

set axi_x {}
set axi_y {}
foreach iterm [$axi_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
    lassign [$inst getLocation] x y
    lappend axi_x $x
    lappend axi_y $y
  }
}
if {![llength $axi_x]} {
  error "no register on [$axi_clock getName]"
}
set axi_middle_x [lindex [lsort -integer $axi_x] [expr {[llength $axi_x] / 2}]]
set axi_middle_y [lindex [lsort -integer $axi_y] [expr {[llength $axi_y] / 2}]]

# Rows by height, for the legality check
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops_core 0
set flops_axi 0
set cells 0
set area 0.0
foreach island $spare_islands {
  lassign $island column row x1 y1 x2 y2
  set prefix spare_${column}_$row
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]

  # Tie nets
  set high [odb::dbNet_create $block ${prefix}_hi]
  set low [odb::dbNet_create $block ${prefix}_lo]

  set center_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set center_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set near_axi [expr {abs($axi_middle_x - $center_x) + abs($axi_middle_y - $center_y) <= $axi_reach}]

  # Cells, row by row from the bottom
  set counts {}
  set y [lindex $box 1]
  foreach cell_row $spare_rows {
    set x [lindex $box 0]
    foreach master_name $cell_row {
      set master [$db findMaster $master_name]
      regsub {^sg13g2_} $master_name {} kind
      if {$kind in {tiehi tielo}} {
        set name ${prefix}_$kind
      } else {
        regsub {_[0-9]+$} $kind {} kind
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set name ${prefix}_${kind}_$index
      }

      set orient ""
      if {[dict exists $rows $y]} {
        foreach segment [dict get $rows $y] {
          lassign $segment low_x high_x row_orient
          if {$low_x <= $x && $x + [$master getWidth] <= $high_x} {
            set orient $row_orient
          }
        }
      }
      if {$orient eq ""} {
        error "$name: no row under [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set clock $core_clock
      if {$near_axi && [$master isSequential] && [string match *_0 $name]} {
        set clock $axi_clock
      }

      # Every input is tied low and a flop's reset pin high, so that each
      # output holds a level. Outputs stay open for the change that takes the cell.
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$pin eq "L_HI"} {
            $iterm connect $high
          } elseif {$pin eq "L_LO"} {
            $iterm connect $low
          }
        } elseif {[$iterm isInputSignal]} {
          if {$pin eq "CLK"} {
            $iterm connect $clock
          } elseif {$pin eq "RESET_B"} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }

      # Flops are held only once the tree stands (flow/post_cts.tcl).
      if {[$master isSequential]} {
        if {$clock eq $core_clock} {
          incr flops_core
        } else {
          incr flops_axi
        }
      } else {
        $inst setDoNotTouch 1
      }
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      set x [expr {$x + [$master getWidth]}]
    }
    set y [expr {$y + $row_height}]
  }

  # Placement repair would otherwise share out the 34 pins of a tie net
  # among new tie cells.
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}

# Supply pins of the new cells
global_connect

puts [format "Spares: %d islands, %d cells of %.0f um2, flops %d on core_clk and %d on axi_clk (%s)" \
  [llength $spare_islands] $cells $area $flops_core $flops_axi [$axi_clock getName]]
