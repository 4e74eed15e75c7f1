# file: ght_acc_group.sv
# Each lane gets the ready bit of the next lane's queue at the bank, so it sends on a fill that is not its own
s/assign bank_ready\[l\]\[b\] = ready\[b\]\[l\];/assign bank_ready[l][b] = ready[b][(l + 1) % Lanes];/
