`verilator_config
// The shared package serves every unit, and the solver uses only part of it
lint_off -rule UNUSEDPARAM -file "*/sdd_pkg.sv"
