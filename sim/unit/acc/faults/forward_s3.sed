# file: ght_bank.sv
# No forward at distance 1, the S4 value at the adder input
s/from_s4_at_s3 = s0_match\[1\];/from_s4_at_s3 = 1'b0;/
