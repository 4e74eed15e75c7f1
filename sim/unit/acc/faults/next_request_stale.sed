# file: ght_lane_fifo.sv
# As the head takes the first queued entry, slot 1's registered request keeps that entry's bank instead of the next one's, so a bank that does not own slot 1 is handed it
s/next_request <= bank_bit(second_bank);/next_request <= bank_bit(first_bank);/
