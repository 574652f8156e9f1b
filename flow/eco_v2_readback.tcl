# Routed database of the metal-only ECO from its spliced DEF

set_thread_count $::env(NUM_CORES)
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set antennas [check_antennas]
puts "eco readback: $antennas antenna violations"
if {$antennas > 0} {
  error "the spliced layout has $antennas antenna violations"
}

# Changed nets by length of wire
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(ECO_NETS) r]
set out [open $::env(ECO_LENGTHS) w]
set routed 0
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing"
  }
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
    incr routed
  }
  puts $out "$name\t[llength [$net getITerms]]\t[format %.1f [expr {double($length) / $dbu}]]"
}
close $in
close $out
puts "eco readback: $routed changed nets with wires"

write_db $::env(ECO_OUTPUT)
