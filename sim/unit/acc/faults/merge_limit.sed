# file: ght_lane_fifo.sv
s/newest.weight\[push_field\] != 5'(WeightMax)/1'b1/
