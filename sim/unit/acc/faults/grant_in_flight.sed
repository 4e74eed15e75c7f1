# file: ght_cluster_queue.sv
# A queue whose only entry is in flight keeps requesting, so a bank can grant it again with nothing behind it
s/assign request      = !(empty || (single \&\& in_flight));/assign request      = !empty;/
