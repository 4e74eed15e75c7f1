# file: ght_lane_fifo.sv
s/room  = !fill\[DEPTH\] \&\& !fill\[DEPTH-1\];/room  = !fill[DEPTH];/
