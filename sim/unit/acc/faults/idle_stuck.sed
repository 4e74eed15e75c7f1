# file: ght_accumulator.sv
# acc_idle never rises, so the search is never started
s/acc_idle    <= \&group_idle \&\& !scan_busy \&\& !scan_pending;/acc_idle    <= 1'b0;/
