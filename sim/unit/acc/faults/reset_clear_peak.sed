# file: ght_peak_search.sv
# expect: peak_valid after the reset
# The clearing pass after reset shows the best cell it read as a peak
s/peak_valid\[pass\] <= best_valid \&\& !clearing;/peak_valid[pass] <= best_valid;/
