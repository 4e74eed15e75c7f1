# file: ght_crossbar.sv
s/select_q\[b\]\[l\]\[1\] <= select\[b\]\[l\]\[1\] \&\& !slot_leave\[l\]\[0\];/select_q[b][l][1] <= select[b][l][1];/
