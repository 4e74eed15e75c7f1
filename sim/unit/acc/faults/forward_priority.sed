# file: ght_bank.sv
s/s2_ram           <= s1_read \&\& s1_from_ram ? ram_q : '0;/s2_ram           <= ram_q;/
