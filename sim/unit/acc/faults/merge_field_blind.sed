# file: ght_cluster_queue.sv
# The merge leaves out the field, so a vote for another field of the word is added to the newest entry's field
s/ \&\& newest_field == push_field//
