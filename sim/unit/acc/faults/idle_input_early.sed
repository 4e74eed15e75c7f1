# file: ght_acc_group.sv
# Group idle takes G without its own register, so it sees G a clock later than the clusters and misses a last vote on its way from G to C
s/idle <= !input_busy \&\& \&cluster_idle;/idle <= !(|input_valid) \&\& \&cluster_idle;/
