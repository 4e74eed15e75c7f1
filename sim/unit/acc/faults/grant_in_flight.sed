# file: ght_crossbar.sv
s/(slot_request\[l\]\[1\]\[b\] \&\& !select_q\[b\]\[l\]\[1\])/slot_request[l][1][b]/
