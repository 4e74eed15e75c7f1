# file: ght_crossbar.sv
s/2'b11:   part\[b\]\[f\]\[l\] = lane_sum\[l\]\[f\];/2'b11:   part[b][f][l] = 6'(weight_q[2*l][f]);/
