# file: ght_refine_solve.sv
# bench: solve
s/length = found ? top_position + 7'd1 + 7'(|power_of_two) : 7'd0;/length = found ? top_position + 7'd1 : 7'd0;/
