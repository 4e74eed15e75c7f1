# file: ght_refine.sv
# bench: unit
s/localparam int MIN_MATCHES = 8;/localparam int MIN_MATCHES = 9;/
