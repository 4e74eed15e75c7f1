# file: ght_bank.sv
s/s0_hit = s4_valid && s4_word == s0_word;/s0_hit = 1'b0;/
