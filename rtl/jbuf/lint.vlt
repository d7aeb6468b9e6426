`verilator_config
// the shared package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*ple_pkg.sv"
