# file: ght_peak_search.sv
# The fourth pass reads without clearing, so the next frame starts on old counts
s/assign read_clear = read_valid \&\& pass == 2'd3;/assign read_clear = 1'b0;/
