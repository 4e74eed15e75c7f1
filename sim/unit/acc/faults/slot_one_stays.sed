# file: ght_lane_fifo.sv
# Replaces weight_shift, whose slot 1 select moving to slot 0 is gone now that every grant reads the head. The head register keeps the leaving head's word and weights as the first queued entry moves up with its request, so a granted slot 1 has not taken the head's place and its bank adds the old head's data.
s/^\( *\)head_word    <= first_word;$/\1head_word    <= head_word;/
s/else if (take_queue) head_weight <= first_weight;/else if (take_queue) head_weight <= head_weight;/
