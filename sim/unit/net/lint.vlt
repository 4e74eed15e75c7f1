`verilator_config
// Shared cells and primitive models are linted by their own owners
lint_off -file "*rtl/common/*"
lint_off -file "*sim/ecp5/*"
