// Rubavu-SDD RTL in compile order, paths from the repository root
rtl/sdd_pkg.sv
rtl/sdd_lane_pkg.sv
rtl/sdd_labeler_pkg.sv
rtl/sdd_clock_gate.sv
rtl/sdd_reset_sync.sv
rtl/sdd_clock_divider.sv
rtl/sdd_sram_256x64.sv
rtl/sdd_sram_64x64.sv
rtl/sdd_sram_256x16.sv
rtl/sdd_sram_256x48.sv
rtl/sdd_tile_loader.sv
rtl/sdd_tile_store.sv
rtl/sdd_sequencer.sv
rtl/sdd_row_surface.sv
rtl/sdd_lane.sv
rtl/sdd_moment_reduce.sv
rtl/sdd_float_multiplier.sv
rtl/sdd_float_adder.sv
rtl/sdd_float_from_integer.sv
rtl/sdd_float_to_fixed.sv
rtl/sdd_solver_digit_multiplier.sv
rtl/sdd_solver_ring.sv
rtl/sdd_solver_fold.sv
rtl/sdd_solver_reciprocal.sv
rtl/sdd_solver_program.sv
rtl/sdd_solver.sv
rtl/sdd_labeler_input.sv
rtl/sdd_labeler_label.sv
rtl/sdd_labeler_queue.sv
rtl/sdd_labeler_scan.sv
rtl/sdd_labeler_engine.sv
rtl/sdd_labeler_trailer.sv
rtl/sdd_labeler.sv
rtl/sdd_output.sv
rtl/sdd_axil_regs.sv
rtl/rubavu_sdd.sv
