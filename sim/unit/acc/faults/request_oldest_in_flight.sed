# file: ght_cluster_queue.sv
# The queue requests the oldest entry's bank while that entry is in flight, so the entry behind it goes to the wrong bank
s/assign request_bank = in_flight ? banks\[second\] : head_bank;/assign request_bank = head_bank;/
