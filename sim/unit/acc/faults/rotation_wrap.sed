# file: ght_peak_search.sv
s/within_two(dr) || within_two(dr - 8'd24) || within_two(dr + 8'd24)/within_two(dr)/
