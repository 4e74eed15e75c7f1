# file: ght_bank.sv
# No forward at distance 2, on the edge into S3
s/from_s4_at_s2 = s0_match\[2\] \&\& !s0_match\[1\];/from_s4_at_s2 = 1'b0;/
