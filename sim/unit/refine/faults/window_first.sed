# file: ght_refine.sv
# bench: unit
s/{5'd24, 5'd16, 9'd464}/{5'd23, 5'd16, 9'd464}/
