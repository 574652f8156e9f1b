# Timing repair against the built tree

# Spare flops
# They stay free up to here, because the tree builder refuses held sinks,
# and are held from here on, so that no repair sizes, moves or removes them.
set spare_flops 0
set spare_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  $inst setDoNotTouch 1
  incr spare_flops
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr spare_leaves
    }
  }
}
puts "Spare flops held: $spare_flops, $spare_leaves of them behind a buffer of the tree"

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
source $::env(SDD_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/reset_receivers.tcl
time_reset_assertion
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

source $::env(FLOW_SCRIPTS)/keep_port_buffers.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
