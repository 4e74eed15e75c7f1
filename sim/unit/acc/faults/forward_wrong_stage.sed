# file: ght_bank.sv
# The distance-2 flag is taken from S2, where the write stands once the update is in S0, so it marks a write three ahead and misses the one two ahead
s/match\[2\] = update_valid \&\& s1_write \&\& s1_word == update_word;/match[2] = update_valid \&\& s2_write \&\& s2_word == update_word;/
