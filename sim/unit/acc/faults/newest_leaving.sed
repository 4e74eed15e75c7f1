# file: ght_cluster_queue.sv
# The newest-entry copy stays usable once its entry has left, so a vote for that word merges into an empty queue and is lost
s/merge = push_valid \&\& !empty \&\& /merge = push_valid \&\& /
