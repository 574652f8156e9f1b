# Reads the hand-off views of one corner back into a fresh database and a timer

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set netlist $views/rubavu_sdd.v
if {$corner eq "typ"} {
  set netlist $views/rubavu_sdd_pg.v
}

# Netlist
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design rubavu_sdd
set block [ord::get_db_block]
puts "readback $corner netlist [file tail $netlist]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports"

# Abstract, read once the netlist is linked, since it bears the top's name
read_lef $views/rubavu_sdd.lef
set abstract [[ord::get_db] findMaster rubavu_sdd]
if {$abstract eq "NULL"} {
  error "the abstract holds no macro rubavu_sdd"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply_layers {}
set signal_pins 0
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
      }
    }
  } else {
    incr signal_pins
  }
}
puts "readback $corner abstract: [format %.2f [expr {[$abstract getWidth] / double($dbu)}]] x\
  [format %.2f [expr {[$abstract getHeight] / double($dbu)}]] um, $signal_pins signal pins,\
  supply pins [join [lmap {name layers} $supply_layers { string cat $name " on " [join [dict keys $layers] ,] }] {; }]"

# Timing model
read_liberty $views/rubavu_sdd_$corner.lib
set model [get_lib_cells rubavu_sdd_$corner/rubavu_sdd]
# A bus stands in the model once as a whole and once by bits, so only the
# names without a bus of their own count.
set names [lmap pin [get_lib_pins rubavu_sdd_$corner/rubavu_sdd/*] { get_name $pin }]
set model_pins [llength [lmap name $names { if {[lsearch -glob $names "$name\\\[*"] >= 0} continue; set name }]]
# The netlist with supply pins has the abstract's supply pins as ports too.
set signal_ports [llength [lmap port [get_ports *] { if {[get_name $port] in [dict keys $supply_layers]} continue; set port }]]
puts "readback $corner liberty: cell [get_name $model] with $model_pins pins, design signal ports $signal_ports"
if {$model_pins != $signal_ports || $signal_pins != $signal_ports} {
  error "the timing model's or the abstract's pins do not match the netlist's ports"
}

# Flat timing from the netlist, the SPEF and the constraints
read_spef $views/rubavu_sdd_$corner.spef
set ::clock_tree_built 1
read_sdc $views/rubavu_sdd_func.sdc
puts "readback $corner timing: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns,\
  period [get_property [get_clocks core_clk] period] ns"
