# file: ght_lane_fifo.sv
/else if (newest_taken) newest_next = window\[0\];/d
