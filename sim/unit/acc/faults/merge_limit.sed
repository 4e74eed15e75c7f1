# file: ght_cluster_queue.sv
# Merges go on past 31, so the 5-bit weight wraps to zero
s/\&\& newest_weight != 5'(WeightMax);/\&\& 1'b1;/
