# file: ght_bank.sv
# No forward at distance 2, on the edge into S3
s/from_s4_at_s2 <= match\[2\] \&\& !match\[1\];/from_s4_at_s2 <= 1'b0;/
