# file: ght_frontend.sv
# The frame registers take the register file samples in every clock, so a register written during a frame changes that frame
s/take_copy <= drop || !(in_frame || start);/take_copy <= 1'b1;/
