# file: ght_refine.sv
# bench: unit
/^                pose_tx\[n\]      <= '0;$/d
