# file: ght_bank.sv
s/from_s4_at_s2 = match\[2\] \&\& !match\[1\];/from_s4_at_s2 = 1'b0;/
