`verilator_config
// Registers with a declared power-up value are intended: ECP5 flops load them at configuration.
lint_off -rule PROCASSINIT
// Outputs left open at an instance are unused on purpose; every one is named in the instance.
lint_off -rule PINCONNECTEMPTY
// The primitive models keep the vendor cells' full port and parameter lists.
lint_off -file "*sim/ecp5/ecp5_sim.sv"
lint_off -rule ZERODLY -file "*sim/ecp5/ecp5_sim.sv"
// Only the primitive models carry a timescale, because the RTL has no delays.
lint_off -rule TIMESCALEMOD
