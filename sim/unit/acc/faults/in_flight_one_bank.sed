# file: ght_bank_cluster.sv
# The in-flight flag sees only the first bank's grant, so an entry granted by the other two banks neither leaves nor stops merging
s/assign in_flight\[l\] = bank_in_flight\[0\]\[l\] || bank_in_flight\[1\]\[l\] || bank_in_flight\[2\]\[l\];/assign in_flight[l] = bank_in_flight[0][l];/
