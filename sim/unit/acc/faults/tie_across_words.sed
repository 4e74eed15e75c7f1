# file: ght_peak_search.sv
s/(winner.count == best_count && winner.count != 12'd0 &&/(1'b0 \&\&/
