# file: ght_bank.sv
# The distance-2 flag ignores a newer match at distance 1, so both sums are ORed into the old value
s/from_s4_at_s2 = s0_match\[2\] \&\& !s0_match\[1\];/from_s4_at_s2 = s0_match[2];/
