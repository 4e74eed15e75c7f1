# file: ght_bank.sv
s/s1_hit = s4_valid && s4_word == s1_word;/s1_hit = 1'b0;/
