# file: ght_crossbar.sv
# Slot 1 requests while the head waits, so its bank is handed the head in the in-flight clock and the slot 1 entry never reaches the data path
s/(head_leave\[l\] ? next_request\[l\]\[b\] : head_request\[l\]\[b\])/(head_leave[l] ? next_request[l][b] : (head_request[l][b] || next_request[l][b]))/
