# file: ght_refine_solve.sv
# bench: solve
s/moved <= pose + 64'(quotient\[64:1\]) + 64'(quotient\[0\]);/moved <= pose + 64'(quotient[64:1]);/
