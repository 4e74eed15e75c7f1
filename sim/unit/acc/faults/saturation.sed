# file: ght_bank.sv
s/total > 13'(CellMax) ? 12'(CellMax) : total\[11:0\]/total[11:0]/
