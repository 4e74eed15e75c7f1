# file: ght_crossbar.sv
s/same\[a\]\[b\] = bank\[a\] == bank\[b\] && word\[a\] == word\[b\];/same[a][b] = bank[a] == bank[b];/
