# file: ght_peak_search.sv
# expect: scan_done after the reset
# The clearing pass after reset ends with scan_done like a search
s/done     <= !clearing;/done     <= 1'b1;/
