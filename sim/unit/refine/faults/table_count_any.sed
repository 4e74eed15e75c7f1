# file: ght_refine.sv
# bench: unit
s/if (tbl_done) table_count\[tbl_parity\] <= tbl_count;/if (1'b1) table_count[tbl_parity] <= tbl_count;/
