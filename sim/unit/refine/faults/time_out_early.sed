# file: ght_refine_port.sv
# bench: unit
s/timed_out <= silence\[12\];/timed_out <= silence[11] \&\& silence[10] \&\& silence[9];/
