`verilator_config
// The package holds constants shared with the model, and not all of them are used in RTL.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/dsc_pkg.sv"
