# file: ght_refine.sv
# bench: unit
/^        done <= 1'b0;$/d
