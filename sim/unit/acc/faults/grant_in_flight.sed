# file: ght_crossbar.sv
# The in-flight head keeps its request next to slot 1's, so a second grant of that lane reads the entry that moved up behind it
s/(head_leave\[l\] ? next_request\[l\]\[b\] : head_request\[l\]\[b\])/(head_request[l][b] || (head_leave[l] \&\& next_request[l][b]))/
