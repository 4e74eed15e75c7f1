# file: ght_cluster_queue.sv
# A vote merges into the only entry in its in-flight clock, which S0 takes without it
s/merge = push_valid \&\& !empty \&\& !(single \&\& in_flight)/merge = push_valid \&\& !empty/
