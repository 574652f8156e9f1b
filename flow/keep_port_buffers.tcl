# Port buffers
# Sign-off wants a buffer at every port that switches, and timing repair
# may take one out, so the buffers or inverters that placement and the scan
# stitch put there are held.
set kept_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $iterms 0] getInst]
    $buffer setDoNotTouch 1
    lappend kept_buffers $buffer
  }
}
puts "Port buffers kept: [llength $kept_buffers]"
