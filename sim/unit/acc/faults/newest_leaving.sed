# file: ght_lane_fifo.sv
s/            newest <= window\[0\];/            newest <= newest;/
