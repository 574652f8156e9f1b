# Setup repair after detailed placement

# Placement is timed with ideal clocks, so only setup is repaired here, with
# the flow's setup margin over 6.896 ns, which sets the target at 6.666 ns.
# The port buffers are held during the repair and released after it, since
# the clock tree stage puts a delay cell ahead of one of them.
source $::env(FLOW_SCRIPTS)/keep_port_buffers.tcl
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
foreach buffer $kept_buffers {
  $buffer setDoNotTouch 0
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
