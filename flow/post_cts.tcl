# Timing repair against the built tree

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
source $::env(SDD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer at every port that switches, and timing repair
# may take one out, so the buffers or inverters that placement and the scan stitch
# put there stay from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr kept
  }
}
puts "Port buffers kept: $kept"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
