# file: ght_peak_search.sv
# expect: after the reset
# No clearing pass after reset, so votes that a reset cuts off stay in the banks
s/clearing   <= 1'b1;/clearing   <= 1'b0;/
