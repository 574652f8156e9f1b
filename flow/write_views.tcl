# Hand-off views of a routed database at one corner

set_thread_count $::env(NUM_CORES)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A func session extracts and writes its corner's SPEF, with the nominal
# capacitance scaled as sign-off's corners do: 12% up at slow, 12% down at
# fast. The model and shift sessions read that SPEF back.
set spef_file $out/rubavu_sdd_$corner.spef
if {$::env(MODE) eq "func" && $::env(VIEW_PART) eq "views"} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  # The platform's RC script gives the vias a tenth of the LEF's resistance
  source flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/nominal_$corner.spef
  set in [open $out/nominal_$corner.spef r]
  set spef [open $spef_file w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $spef "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $spef $line
  }
  if {!$found} {
    error "no *C_UNIT line in the extraction"
  }
  fcopy $in $spef
  close $in
  close $spef
  file delete $out/nominal_$corner.spef
}
read_spef $spef_file

# Timing model
# The model has a session of its own with the constraints less the ports'
# driving cells, which a session cannot unset once read. Written with them,
# the model would count the clock port's driver into every arc and show
# the top a better hold than flat timing. It counts from the clock port,
# so the source latency is left out too.
set ::clock_tree_built 1
if {$::env(VIEW_PART) eq "model"} {
  set in [open $::env(SDC_FILE) r]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "no set_driving_cell line in $::env(SDC_FILE)"
  }
  set model_sdc $out/model_$corner.sdc
  set model [open $model_sdc w]
  puts $model [join $kept "\n"]
  close $model
  read_sdc $model_sdc
  file delete $model_sdc
  set_propagated_clock [all_clocks]
  puts "views $corner: model without driving cells, setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name rubavu_sdd_$corner $out/rubavu_sdd_$corner.lib
  exit
}

# Constraints of the mode, at the database's period
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $out/rubavu_sdd_$::env(MODE).sdc
if {$::env(MODE) ne "func"} {
  exit
}
puts "views $corner: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# Abstract and netlists, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rubavu_sdd.lef
  write_verilog $out/rubavu_sdd.v
  write_verilog -include_pwr_gnd $out/rubavu_sdd_pg.v
}
