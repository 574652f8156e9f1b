# Labeler or its region engine alone: gatesyn tools/synth_labeler.tcl TOP PERIOD OUT [THREADS]
# TOP is sdd_labeler or sdd_labeler_engine, PERIOD in ns, run from the repository root
lassign $argv top period out threads
if {$threads eq ""} {
  set threads 4
}
file mkdir $out
set_thread_count $threads

# Libraries at the slow corner, as in tools/synth.tcl
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
if {$top eq "sdd_labeler_engine"} {
  set names {sdd_pkg sdd_labeler_pkg sdd_labeler_scan sdd_labeler_engine}
} else {
  set names {
    sdd_pkg sdd_labeler_pkg sdd_clock_gate sdd_sram_256x16 sdd_sram_256x48 sdd_labeler_input
    sdd_labeler_label sdd_labeler_queue sdd_labeler_scan sdd_labeler_engine sdd_labeler_trailer sdd_labeler
  }
}
set sources {}
foreach name $names {
  lappend sources rtl/$name.sv
}
read_rtl -top $top {*}$sources

# Register policy and clock gates as in the block's synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 16

# Clock with the block's uncertainty and derates
set constraints [open $out/unit.sdc w]
puts $constraints "create_clock -name core_clk -period $period \[get_ports clk\]"
puts $constraints "set_clock_uncertainty -setup 0.2 \[all_clocks\]"
puts $constraints "set_clock_uncertainty -hold 0.05 \[all_clocks\]"
puts $constraints "set_timing_derate -early -cell_delay 0.95"
puts $constraints "set_timing_derate -late -cell_delay 1.05"
puts $constraints "set_timing_derate -early -net_delay 0.95"
puts $constraints "set_timing_derate -late -net_delay 1.05"
if {$top eq "sdd_labeler"} {
  puts $constraints "set_case_analysis 0 \[get_ports test_enable\]"
}
close $constraints
read_sdc $out/unit.sdc

synthesize -effort high -stages $out/stages
report_cell_usage -flat
report_results
report_estimate -path_count 4

# Flat netlist for the count by structure (scripts/labeler_structures.py)
write_verilog -flat -noattr $out/netlist.v
