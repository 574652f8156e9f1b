# Synthesis of rubavu_sdd for the layout flow

set design $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS)

set_thread_count $::env(NUM_CORES)

# Libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Scan flops are kept for the scan swap after the floorplan, so that none
# serves as a mux. Hold-only, antenna and filler cells are left to layout.
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}
# The kit marks its clock gates dont_use.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Logic kinds of a metal-only change
# The netlist of a change on spare cells takes its logic only from the kinds
# that the spare islands hold. Flops, latches, ties and clock gates stay as
# above.
if {[info exists ::env(SYNTH_LOGIC_CELLS)]} {
  set barred {}
  foreach cell [get_lib_cells sg13g2_*] {
    set name [get_name $cell]
    if {[regexp {^sg13g2_(dfr|sdf|dl[hl]|slgcp|lgcp|tie|fill|decap|antenna|sighold)} $name]} {
      continue
    }
    if {[lsearch -exact $::env(SYNTH_LOGIC_CELLS) $name] < 0} {
      lappend barred $name
    }
  }
  set_dont_use $barred
}

# Sources
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line ne ""} {
    lappend sources {*}$line
  }
}
close $list_file
read_rtl -top $design {*}$sources

# Register policy
# Registers keep their names and stay even where equal or constant, so that
# the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Enables become gates of the kit's scan clock gate, whose SCE the scan
# insertion ties to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 16

# Units kept apart, for a count of cells by unit only
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -across {
    sdd_tile_loader sdd_tile_store sdd_sequencer sdd_row_surface sdd_lane sdd_moment_reduce
    sdd_solver sdd_labeler sdd_output sdd_axil_regs sdd_clock_divider sdd_reset_sync
  }
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

write_netlist $results/1_2_yosys.v
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
  report_cell_usage
} else {
  report_cell_usage -flat
}
report_results
