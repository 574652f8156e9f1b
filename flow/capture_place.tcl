# SRAM read capture next to the pins

# The read data takes most of the cycle inside the macro, so each capture
# flop, and any buffer or inverter before it, goes into the channel right at its A_DOUT
# pin. Detailed placement then legalizes them there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $row_height}]
    }
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal] || [$inst isFixed]} {
          continue
        }
        if {[string match sg13g2_sdfrbp* $master] && [[$load getMTerm] getName] eq "D"} {
          $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
          incr moved
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
}
puts "SRAM capture: $moved flops moved to their pins"

# Channel density limits serve global placement alone, since detailed
# placement reads any blockage as a hard one.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Channel density limits removed: $removed"
