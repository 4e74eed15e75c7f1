# file: ght_peak_search.sv
# A tie with the best so far never goes to the lower cell index
s/(winner.count == best_count && winner.count != 12'd0 &&/(1'b0 \&\&/
