# file: ght_refine_predict.sv
# bench: unit
s/ix\[10:0\] < 11'(frame_width)/ix[10:0] <= 11'(frame_width)/
