# file: ght_refine_solve.sv
# bench: solve
/done  <= 1'b1;/{n;s/state <= Idle;/state <= Scan;/}
