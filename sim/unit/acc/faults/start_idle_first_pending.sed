# file: ght_accumulator.sv
# start_idle is loaded from the first pending clock, so a scan_start in the first clock without votes can start the search on flags that miss the last vote
s/start_idle  <= \&group_idle \&\& scan_waited;/start_idle  <= \&group_idle \&\& scan_pending;/
