# Rubavu-SDD constraints for the func and shift modes

# Mode and period
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}

set core_period 6.896
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
  set core_period 20.0
}

# Synthesis flattens the hierarchy with dots.
set divider_gate u_clock_divider.u_gate.u_icg

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

if {$mode eq "func"} {
  # axi_clk
  # The divider's gate passes every second core_clk pulse, so the clock is
  # high for half a core period and rises every second core edge.
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins $divider_gate/GCLK]

  # axi_clk_fwd
  # The AXI4-Lite master runs on s_axil_aclk, so the control port is timed
  # against the clock as it leaves the block.
  create_generated_clock -name axi_clk_fwd -source [get_pins $divider_gate/GCLK] -divide_by 1 [get_ports s_axil_aclk]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
if {$mode eq "func"} {
  # Functional operation holds both test pins low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  # Shift holds the test pins high and both resets inactive, so every gate
  # passes core_clk and every flop shifts.
  set_case_analysis 1 [get_ports {test_mode scan_en core_rst_n s_axil_aresetn}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  # Height-map input
  set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
  set_input_delay {*}$core_outside -max 2.7 $stream_in
  set_input_delay {*}$core_outside -min 0.0 $stream_in
  set_output_delay {*}$core_outside -max 2.7 [get_ports s_axis_tready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

  # Result output
  set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
  set_input_delay {*}$core_outside -max 3.3 [get_ports m_axis_tready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
  set_output_delay {*}$core_outside -max 3.3 $stream_out
  set_output_delay {*}$core_outside -min 0.0 $stream_out

  # Control port
  set control_outside [at_mean_arrival axi_clk_fwd]
  set control_in [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
  set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
  set_input_delay {*}$control_outside -max 6.0 $control_in
  set_input_delay {*}$control_outside -min 0.0 $control_in
  set_output_delay {*}$control_outside -max 6.0 $control_out
  set_output_delay {*}$control_outside -min 0.0 $control_out

  # Test port
  set_input_delay {*}$core_outside -max 5.0 $test_inputs
  set_input_delay {*}$core_outside -min 0.0 $test_inputs
  set_output_delay {*}$core_outside -max 5.0 $test_outputs
  set_output_delay {*}$core_outside -min 0.0 $test_outputs

  # Resets
  # Both reset pins are asynchronous to the block and enter two-flop
  # synchronizers, so their paths get a bound instead of a budget and no hold check.
  set reset_pins [get_ports {core_rst_n s_axil_aresetn}]
  set_max_delay $core_period -ignore_clock_latency -from $reset_pins
  set_false_path -hold -from $reset_pins
} else {
  # Every port in shift
  set shift_in [all_inputs -no_clocks]
  set_input_delay {*}$core_outside -max 5.0 $shift_in
  set_input_delay {*}$core_outside -min 0.0 $shift_in
  set_output_delay {*}$core_outside -max 5.0 [all_outputs]
  set_output_delay {*}$core_outside -min 0.0 [all_outputs]
}
