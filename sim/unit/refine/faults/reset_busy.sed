# file: ght_refine.sv
# bench: unit
/if (rst) begin/,/end/{/busy      <= 1'b0;/d}
