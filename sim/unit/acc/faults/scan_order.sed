# file: ght_peak_search.sv
s/word <= word + 11'd1;/word <= word + 11'd2;/
