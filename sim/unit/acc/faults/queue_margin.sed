# file: ght_accumulator.sv
# expect: push into a full queue
# QUEUE_MARGIN one short, so a lane behind six busy lanes can still push into a full queue
s/parameter int QUEUE_MARGIN = 6/parameter int QUEUE_MARGIN = 5/
