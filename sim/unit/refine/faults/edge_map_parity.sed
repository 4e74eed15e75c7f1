# file: ght_refine_port.sv
# bench: unit
s/(parity ? EDGE_MAP_1 : EDGE_MAP_0)/(parity ? EDGE_MAP_0 : EDGE_MAP_1)/
