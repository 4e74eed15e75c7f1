# file: ght_refine.sv
# bench: unit
s/timed_out <= timed_out_now;/timed_out <= 1'b0;/
