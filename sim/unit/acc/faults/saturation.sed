# file: ght_bank.sv
# The add wraps at 4,096 instead of holding 4,095
s/total\[12\] ? 12'(CellMax) : total\[11:0\]/total[11:0]/
