# file: ght_lane_fifo.sv
# The old plant, a copy not reloaded as its entry leaves, has no anchor because this FIFO never reloads the copy. Instead the stale copy stays usable in an empty FIFO, so a vote for the word that just left merges into nothing.
s/merge  = push_valid \&\& !empty \&\& !newest_in_flight/merge  = push_valid \&\& !newest_in_flight/
