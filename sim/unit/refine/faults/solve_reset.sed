# file: ght_refine_solve.sv
# bench: solve
s/^            state   <= Idle;$/            state   <= state;/
