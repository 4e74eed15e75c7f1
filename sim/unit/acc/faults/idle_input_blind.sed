# file: ght_acc_group.sv
# Group idle leaves out the input register, so acc_idle rises while the last vote is still on its way to its queue
s/idle <= !input_busy \&\& \&cluster_idle;/idle <= \&cluster_idle;/
