# file: ght_crossbar.sv
# Lane 0's copy of its grant is never set, so its head is not seen in flight: it requests again and slot 1 never asks
s/granted_q <= granted;/granted_q <= granted \& 8'hfe;/
