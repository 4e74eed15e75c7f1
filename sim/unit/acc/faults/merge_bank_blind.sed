# file: ght_cluster_queue.sv
# The merge leaves out the bank, so a vote for the same word and field in another bank of the cluster is added to the newest entry
s/ \&\& newest_bank == push_bank//
