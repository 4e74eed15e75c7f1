# file: ght_refine_predict.sv
# bench: unit
s/assign limit       = horizontal ? frame_width - 10'd1 : 10'(frame_height) - 10'd1;/assign limit       = horizontal ? frame_width : 10'(frame_height);/
