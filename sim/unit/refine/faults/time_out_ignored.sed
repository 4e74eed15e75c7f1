# file: ght_refine.sv
# bench: unit
s/assign abort        = p_state == P_POINTS \&\& port_timed_out;/assign abort        = 1'b0;/
