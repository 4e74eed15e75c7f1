# file: ght_refine_solve.sv
# bench: solve
s/moved\[14:13\] == 2'b11 \&\& moved\[12:0\] != '0/moved[14:13] == 2'b11 \&\& moved[12:0] > 13'd1/
