`verilator_config
// Registers with a declared power-up value are intended: ECP5 flops load them at configuration.
lint_off -rule PROCASSINIT
