# file: ght_refine.sv
# bench: unit
s/\.frame_width    (width),/.frame_width    (frame_width),/
