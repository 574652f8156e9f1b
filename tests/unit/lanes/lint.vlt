`verilator_config
// Package constants serve every unit, and a unit linted alone uses only some
lint_off -rule UNUSEDPARAM -file "*/sdd_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/sdd_lane_pkg.sv"
// The kit's SRAM models are read as they ship
lint_off -file "*/sg13g2_sram/verilog/*"
