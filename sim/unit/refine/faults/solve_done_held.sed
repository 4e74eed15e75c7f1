# file: ght_refine_solve.sv
# bench: solve
/^        done <= 1'b0;$/d
