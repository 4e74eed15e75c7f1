# file: ght_bank.sv
# No forward at distance 4, on the read edge into S1
s/from_s4_at_s0 = s0_match\[4\] \&\& !s0_match\[3\] \&\& !s0_match\[2\] \&\& !s0_match\[1\];/from_s4_at_s0 = 1'b0;/
