# file: ght_refine_solve.sv
# bench: solve
s/if (result\[101\] || !nonzero) begin/if (result[101]) begin/
