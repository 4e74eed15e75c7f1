# file: ght_bank.sv
# The distance-2 flag is taken from S3, where the write stands a clock after it was two ahead, so it marks a write three ahead and misses the one two ahead
s/s0_match\[2\] = s0_update \&\& s2_write \&\& s2_word == s0_word;/s0_match[2] = s0_update \&\& s3_write \&\& s3_word == s0_word;/
