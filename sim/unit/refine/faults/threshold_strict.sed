# file: ght_refine.sv
# bench: unit
s/{7'd0, q_score} >= threshold/{7'd0, q_score} > threshold/
