# file: ght_refine_port.sv
# bench: unit
s/assign req_write = 1'b0;/assign req_write = 1'b1;/
