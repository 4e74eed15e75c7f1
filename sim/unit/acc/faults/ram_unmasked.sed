# file: ght_bank.sv
# The old forward_priority plant. The EBR output register keeps the read data when a forward is chosen, so S3 ORs a stale read into the forwarded value.
s/s2_ram           <= s1_read \&\& s1_from_ram ? ram_q : '0;/s2_ram           <= ram_q;/
