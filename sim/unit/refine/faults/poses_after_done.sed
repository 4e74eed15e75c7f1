# file: ght_refine.sv
# bench: unit
s/^            end else if (s_state == S_REPORT_SCALE \&\& report_done \&\& s_peak == 2'(n)) begin$/            end else if (done) begin\n                pose_matches[n] <= pose_matches[n] + 1'b1;\n&/
