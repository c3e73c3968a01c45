`verilator_config
lint_off -rule UNUSEDPARAM -file "*dsc_pkg.sv"
