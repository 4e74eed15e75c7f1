# file: ght_refine_solve.sv
# bench: solve
s/moved\[17:8\] >= limit/moved[17:8] > limit/
