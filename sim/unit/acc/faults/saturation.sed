# file: ght_bank.sv
s/total\[12\] ? 12'(CellMax) : total\[11:0\]/total[11:0]/
