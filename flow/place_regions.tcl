# Placement regions of the floorplan, for global placement alone

# A unit's group holds its registers and the logic that feeds them alone,
# found backwards from the registers' inputs up to the next register. Cells
# that also feed another unit stay outside, and so do the macros.
proc place_group {region patterns} {
  set block [ord::get_db_block]
  set members {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        lappend pending $inst
        break
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$driver isOutputSignal] && ![dict exists $members $cell] && ![$master isBlock] && ![$master isSequential]} {
          dict set members $cell 1
          lappend pending $cell
        }
      }
    }
  }

  # Cells with a load outside the unit leave it, until none is left.
  set changed 1
  while {$changed} {
    set changed 0
    dict for {cell _} $members {
      if {[[$cell getMaster] isSequential]} {
        continue
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset members $cell
          set changed 1
          break
        }
      }
    }
  }

  set group [odb::dbGroup_create $region [$region getName]]
  set area 0.0
  dict for {cell _} $members {
    $group addInst $cell
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set room 0.0
  foreach box [$region getBoundaries] {
    set room [expr {$room + double([$box getDX]) * [$box getDY]}]
  }
  puts [format "Region %s: %d cells, %.3f mm2 in %.3f mm2 (%.0f%%)" [$region getName] [dict size $members] \
    [expr {$area / 1e12}] [expr {$room / 1e12}] [expr {100 * $area / $room}]]
}

source $::env(FLOOR_DIR)/regions.tcl
