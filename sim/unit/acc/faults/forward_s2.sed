# file: ght_bank.sv
s/s2_hit = s4_valid && s4_word == s2_word;/s2_hit = 1'b0;/
