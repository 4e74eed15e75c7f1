# file: ght_refine_port.sv
# bench: unit
s/assign busy    = req_valid \&\& !accept;/assign busy    = 1'b0;/
