# file: ght_acc_group.sv
# Each lane gets the ready bit of the next lane's queue at the cluster, so it sends on a fill that is not its own
s/assign bank_ready\[l\]\[3 \* c + b\] = queue_ready\[c\]\[l\];/assign bank_ready[l][3 * c + b] = queue_ready[c][(l + 1) % Lanes];/
