# file: ght_bank.sv
# No forward at distance 3, on the edge into S2
s/from_s4_at_s1 = s0_match\[3\] \&\& !s0_match\[2\] \&\& !s0_match\[1\];/from_s4_at_s1 = 1'b0;/
