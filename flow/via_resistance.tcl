# Cut layer resistance from the kit's technology LEF

set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set lef_channel [open $tech_lef]
set lef_text [read $lef_channel]
close $lef_channel

# Per-cut resistance of each LAYER block
# Via definitions and via rules carry RESISTANCE lines of their own, so only
# lines between a LAYER header and its END count.
set cut_ohms [dict create]
set lef_layer ""
foreach lef_line [split $lef_text "\n"] {
  regsub {#.*} $lef_line "" lef_line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $lef_line -> lef_name]} {
    set lef_layer $lef_name
  } elseif {[regexp {^\s*END\s+(\S+)} $lef_line -> lef_name] && $lef_name eq $lef_layer} {
    set lef_layer ""
  } elseif {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $lef_line -> lef_ohms]} {
    dict set cut_ohms $lef_layer $lef_ohms
  }
}

# Database cut layers
set cut_summary {}
foreach cut_layer [[ord::get_db_tech] getLayers] {
  if {[$cut_layer getType] ne "CUT"} {
    continue
  }
  set cut_name [$cut_layer getName]
  if {![dict exists $cut_ohms $cut_name]} {
    error "via resistance: no RESISTANCE for cut layer $cut_name in $tech_lef"
  }
  $cut_layer setResistance [dict get $cut_ohms $cut_name]
  lappend cut_summary $cut_name [$cut_layer getResistance]
}
if {$cut_summary eq ""} {
  error "via resistance: the database holds no cut layer"
}
puts "via resistance $cut_summary"
