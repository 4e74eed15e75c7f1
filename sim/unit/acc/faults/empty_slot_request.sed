# file: ght_lane_fifo.sv
# Slot 1 requests from the queue RAM while nothing is queued, so a bank grants an entry that does not exist
s/assign next_request = queued_none ? '0 : bank_bit(first_bank);/assign next_request = bank_bit(first_bank);/
