# file: ght_peak_search.sv
s/assign read_clear = read_valid \&\& pass == 2'd3;/assign read_clear = 1'b0;/
