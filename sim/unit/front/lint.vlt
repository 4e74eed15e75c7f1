`verilator_config
// The shared synchronizer and FIFO set their power-up state with declaration initialisers
lint_off -rule PROCASSINIT -file "*/rtl/common/*"
