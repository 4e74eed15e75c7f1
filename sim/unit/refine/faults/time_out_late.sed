# file: ght_refine_port.sv
# bench: unit
s/else if (!silence\[12\])/else if (!(silence[12] \&\& silence[7]))/
s/timed_out <= silence\[12\];/timed_out <= silence[12] \&\& silence[7];/
