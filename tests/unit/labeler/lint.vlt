`verilator_config
// Package constants serve every unit, and a unit linted alone uses only some
lint_off -rule UNUSEDPARAM -file "*/sdd_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/sdd_labeler_pkg.sv"
// The labeler counts rows and groups from the tag and has no use for row_last
lint_off -rule UNUSEDSIGNAL -file "*/sdd_labeler_input.sv" -match "*class_tag*"
// The kit's SRAM models are read as they ship
lint_off -file "*/sg13g2_sram/verilog/*"
// The testbench's own constructs
lint_off -file "*/tb_labeler.sv"
