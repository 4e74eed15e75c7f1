# file: ght_bank.sv
# The round-robin mask never moves, so the lowest requesting lane always wins and the others wait
s/priority_mask\[l\] <= |(grant \& ~({Lanes{1'b1}} << l));/priority_mask[l] <= 1'b1;/
