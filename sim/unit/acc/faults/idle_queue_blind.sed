# file: ght_bank.sv
# A bank counts as idle with entries in its queues, so the search can start while votes still wait
s/assign busy = !(\&queue_empty) || s0_read/assign busy = s0_read/
