# Netlist of a saved layout without its physical-only cells

read_db $::env(ODB_FILE)

# Fill, decap, tap and antenna cells have no logic to compare.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters: [llength $physical]"
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
