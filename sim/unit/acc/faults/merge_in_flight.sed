# file: ght_lane_fifo.sv
# The newest entry is never marked in flight, so a vote merges into the in-flight head and leaves uncounted with it
s/newest_in_flight = queued_none \&\& head_leave;/newest_in_flight = 1'b0;/
