# file: ght_acc_group.sv
# Group idle leaves out the cluster registers, so acc_idle rises while the last vote waits in C
s/ \&\& !(|cluster_valid) \&\& / \&\& /
