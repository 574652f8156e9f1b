# After global placement: regions off, SRAM capture flops, the scan chains, then the spares

# The regions serve global placement alone, so that repair, the clock tree
# and legalization may put cells anywhere.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(FLOW_SCRIPTS)/capture_place.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
