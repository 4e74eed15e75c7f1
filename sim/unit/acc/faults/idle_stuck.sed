# file: ght_accumulator.sv
s/acc_idle <= &group_idle && !scan_busy && !scan_pending;/acc_idle <= 1'b0;/
