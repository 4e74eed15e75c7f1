# file: ght_lane_fifo.sv
# A vote for slot 1 in the clock in which it moves up is merged into the RAM alone, which the head has already read, so the vote is lost
s/head_merge   = merge \&\& (queued_none || (queued_one \&\& head_leave));/head_merge   = merge \&\& queued_none;/
