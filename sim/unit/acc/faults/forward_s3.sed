# file: ght_bank.sv
s/from_s4_at_s3 = match\[1\];/from_s4_at_s3 = 1'b0;/
