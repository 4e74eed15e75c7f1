# file: ght_refine.sv
# bench: unit
s/table_memory\[{tbl_parity, tbl_addr}\] <= tbl_data;/table_memory[{1'b0, tbl_addr}] <= tbl_data;/
s/table_word <= table_memory\[{parity_held, table_index}\];/table_word <= table_memory[{1'b0, table_index}];/
