# file: ght_bank_cluster.sv
# Cluster idle is blind to its queues, so the search can start while votes still wait there
s/ \&\& \&queue_empty \&\& / \&\& /
