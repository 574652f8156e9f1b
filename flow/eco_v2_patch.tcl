# Connections of the metal-only ECO on the spare cells of a routed database

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Parasitics of the start
# The patch is timed before it is routed with this extraction for every
# net that it leaves as it is.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# Edits
# Spares are dont_touch, and so are the flops of the 150 MHz database, so
# each instance and net is freed for its edit and held again after it.
proc edit_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc with_net_free {net script} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $held
}

set in [open $::env(ECO_EDITS) r]
set counts {net 0 disconnect 0 connect 0}
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  switch -- $kind {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    disconnect - connect {
      set inst [edit_instance [lindex $fields 1]]
      set iterm [$inst findITerm [lindex $fields 2]]
      if {$iterm eq "NULL"} {
        error "no pin [lindex $fields 2] on [lindex $fields 1]"
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        with_net_free $old {$iterm disconnect}
      }
      if {$kind eq "connect"} {
        set net [$block findNet [lindex $fields 3]]
        if {$net eq "NULL"} {
          error "no net [lindex $fields 3]"
        }
        with_net_free $net {$iterm connect $net}
      }
      $inst setDoNotTouch $held
    }
    default {
      error "unknown edit: $line"
    }
  }
  dict incr counts $kind
}
close $in
puts "eco patch: [dict get $counts net] nets made, [dict get $counts disconnect] pins cut, [dict get $counts connect] pins joined"

# Check
# Every changed net must now hold exactly the pins that the map gave it.
set in [open $::env(ECO_EXPECTED) r]
set nets 0
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  if {[lsort $pins] ne [lsort [lrange $fields 1 end]]} {
    error "net $name has pins [lsort $pins], the map gave [lsort [lrange $fields 1 end]]"
  }
  incr nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $in
puts "eco patch: $nets changed nets hold their mapped pins and have lost their wires"

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
