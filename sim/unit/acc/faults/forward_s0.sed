# file: ght_bank.sv
# No forward at distance 4, on the read edge into S1
s/from_s4_at_s0 <= match\[4\] \&\& !match\[3\] \&\& !match\[2\] \&\& !match\[1\];/from_s4_at_s0 <= 1'b0;/
