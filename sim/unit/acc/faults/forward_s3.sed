# file: ght_bank.sv
s/s3_hit = s4_valid && s4_word == s3_word;/s3_hit = 1'b0;/
