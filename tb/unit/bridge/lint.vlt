`verilator_config
// The shared package carries constants for other units
lint_off -rule UNUSEDPARAM -file "*/dsc_pkg.sv"
