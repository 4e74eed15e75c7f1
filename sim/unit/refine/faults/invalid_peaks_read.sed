# file: ght_refine.sv
# bench: unit
s/assign enter  = s_state == S_EMPTY \&\& !next_peak\[2\] \&\& peaks_valid\[entering\];/assign enter  = s_state == S_EMPTY \&\& !next_peak[2];/
s/if (!next_peak\[2\] \&\& !peaks_valid\[entering\])/if (1'b0)/
