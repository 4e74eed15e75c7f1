# file: ght_bank_cluster.sv
# Cluster idle leaves out the cluster register, so acc_idle rises while the last vote waits in C
s/idle <= !(|push_valid) \&\& /idle <= /
