# file: ght_peak_search.sv
# Rotation bins 0 and 23 are not neighbours in the suppression window
s/within_two(dr) || within_two(dr - 8'd24) || within_two(dr + 8'd24)/within_two(dr)/
