# file: ght_refine_solve.sv
# bench: solve
s/length > 7'd24 ? length : 7'd24/length > 7'd25 ? length : 7'd25/
s/length > 7'd24 ? length - 7'd24 : 7'd0/length > 7'd25 ? length - 7'd25 : 7'd0/
