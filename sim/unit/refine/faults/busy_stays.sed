# file: ght_refine.sv
# bench: unit
/if (finish || timed_out_now) begin/,/end/s/busy      <= 1'b0;/busy      <= 1'b1;/
