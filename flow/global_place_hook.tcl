# After global placement: SRAM capture flops, then the scan chains
source $::env(FLOW_SCRIPTS)/capture_place.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
