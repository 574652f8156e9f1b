# Timing repair against the built tree

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
source $::env(SDD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Forwarded clock
# In shift the port s_axil_aclk is timed as data against the mean core_clk
# arrival, and it leaves the divider's gate ahead of the registers' leaves,
# so a delay cell before its port buffer keeps its hold.
set port_net [[[ord::get_db_block] findBTerm s_axil_aclk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$port_buffer getName]/A] \
  -buffer_name s_axil_aclk_delay -net_name s_axil_aclk_delayed]
set_dont_touch $delay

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
