# file: ght_accumulator.sv
# start_idle waits one clock more than the handover needs, so the search starts a clock after the idle flags allow it
s/start_idle  <= \&group_idle \&\& scan_waited;/start_idle  <= \&group_idle \&\& scan_waited \&\& scan_pending_late; scan_pending_late <= scan_waited;/
s/logic scan_pending, scan_waited;/logic scan_pending, scan_waited, scan_pending_late;/
