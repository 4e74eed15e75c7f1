# file: ght_lane_fifo.sv
# Merges go on past 31, so the 5-bit weight wraps to zero
s/newest_open = newest_weight\[[012]\] != 5'(WeightMax);/newest_open = 1'b1;/
