# file: ght_lane_fifo.sv
s/merge  = push_valid \&\& !empty \&\& !newest_in_flight \&\&/merge  = push_valid \&\& !empty \&\&/
