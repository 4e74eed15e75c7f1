# file: ght_lane_fifo.sv
# Room with one free entry, two short of the three that can still arrive after the sample, so the queue RAM overflows. One short is not caught because it cannot be seen at the ports: the FIFOs then reach 17 entries, but the RAM rounds up to 16 entries behind the head and loses none.
s/room = fill <= FillBits'(DEPTH - 3);/room = fill <= FillBits'(DEPTH - 1);/
