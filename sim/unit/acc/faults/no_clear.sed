# file: ght_peak_search.sv
s/assign clear_valid = tag\[1\].valid && tag\[1\].pass == 2'd3;/assign clear_valid = 1'b0;/
