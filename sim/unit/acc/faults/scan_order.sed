# file: ght_peak_search.sv
# The search reads every second word
s/word <= word + 11'd1;/word <= word + 11'd2;/
