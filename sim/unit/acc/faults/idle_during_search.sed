# file: ght_accumulator.sv
# acc_idle leaves out the running search, so it rises between the passes once the bank pipelines are empty
s/acc_idle    <= \&group_idle \&\& !scan_busy \&\& !scan_pending;/acc_idle    <= \&group_idle \&\& !scan_pending;/
