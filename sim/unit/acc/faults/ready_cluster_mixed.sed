# file: ght_acc_group.sv
# The three ready bits of a cluster come from the queues of three lanes, so a lane sends to two of the banks on other lanes' fills
s/assign bank_ready\[l\]\[3 \* c + b\] = queue_ready\[c\]\[l\];/assign bank_ready[l][3 * c + b] = queue_ready[c][(l + b) % Lanes];/
