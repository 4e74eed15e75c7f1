# file: ght_refine.sv
# bench: unit
s/{5'd8, 5'd10, 9'd470}/{5'd8, 5'd9, 9'd471}/
