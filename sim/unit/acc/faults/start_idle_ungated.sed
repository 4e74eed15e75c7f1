# file: ght_accumulator.sv
# The combined idle flag is taken whether or not a start is pending, so a scan_start in the clock after the last vote starts the search on flags of the clock before it
s/start_idle  <= \&group_idle \&\& scan_waited;/start_idle  <= \&group_idle;/
