# file: ght_lane_fifo.sv
# Slot 1 requests while nothing is queued, with the stale bank of the queue RAM's first entry, so a bank grants an entry that does not exist
s/next_request <= queue_append ? bank_bit(push_bank) : '0;/next_request <= queue_append ? bank_bit(push_bank) : bank_bit(first_bank);/
