BUILD ?= $(abspath $(CURDIR)/../build/formal)
LIMIT ?= 300
export BUILD LIMIT

CHECK := sh check.sh

# one lane fills its queue against the six other lanes of the bank
FILL := FILL_RUN=true WORDS=1 MERGE_LIMIT=1 OTHER_LANES=6 VOTES=16 CHECK_DRAIN=true

.PHONY: model model-negative clean

model:
	$(CHECK) pass bank_pipeline bank_pipeline.m
	$(CHECK) pass bank_pipeline_drain bank_pipeline.m CHECK_DRAIN=true VOTES=2
	$(CHECK) pass bank_pipeline_no_mask bank_pipeline.m MASK_OWN_GRANT=false
	$(CHECK) pass bank_queues bank_queues.m
	$(CHECK) pass bank_queues_drain bank_queues.m CHECK_DRAIN=true VOTES=5
	$(CHECK) pass bank_queues_fill bank_queues.m $(FILL)
	$(CHECK) pass bank_queues_fill_after_pops bank_queues.m $(FILL) READY_AFTER_POPS=true
	$(CHECK) pass scan_handover scan_handover.m
	$(CHECK) pass scan_handover_transit_2 scan_handover.m TRANSIT=2

model-negative:
	$(CHECK) fail bank_pipeline_merge_in_flight bank_pipeline.m FAULT=1
	$(CHECK) fail bank_pipeline_no_add_forward bank_pipeline.m FAULT=2
	$(CHECK) fail bank_pipeline_no_read_forward bank_pipeline.m FAULT=3
	$(CHECK) fail bank_pipeline_entry_at_grant bank_pipeline.m FAULT=4
	$(CHECK) fail bank_pipeline_ready_margin_1 bank_pipeline.m FAULT=5
	$(CHECK) fail bank_pipeline_grant_in_flight bank_pipeline.m FAULT=6
	$(CHECK) fail bank_pipeline_newest_leaving bank_pipeline.m FAULT=7
	$(CHECK) fail bank_pipeline_slot_one_waiting bank_pipeline.m FAULT=8
	$(CHECK) fail bank_pipeline_ready_margin_2 bank_pipeline.m FAULT=9
	$(CHECK) fail bank_queues_margin_short bank_queues.m $(FILL) FAULT=1
	$(CHECK) fail bank_queues_merge_in_flight bank_queues.m FAULT=2
	$(CHECK) fail bank_queues_grant_in_flight bank_queues.m FAULT=3
	$(CHECK) fail bank_queues_no_add_forward bank_queues.m FAULT=4
	$(CHECK) fail bank_queues_no_read_forward bank_queues.m FAULT=5
	$(CHECK) fail bank_queues_entry_at_grant bank_queues.m FAULT=6
	$(CHECK) fail bank_queues_late_ready bank_queues.m $(FILL) FAULT=7
	$(CHECK) fail bank_queues_fixed_pointer bank_queues.m FAULT=8
	$(CHECK) fail bank_queues_lone_entry bank_queues.m CHECK_DRAIN=true VOTES=5 FAULT=9
	$(CHECK) fail scan_handover_early_start scan_handover.m FAULT=1
	$(CHECK) fail scan_handover_early_next_frame scan_handover.m FAULT=2
	$(CHECK) fail scan_handover_stale_idle scan_handover.m FAULT=3
	$(CHECK) fail scan_handover_idle_blind scan_handover.m IDLE_SEES_PIPELINE=false
	$(CHECK) fail scan_handover_idle_blind_input scan_handover.m IDLE_SEES_INPUT=false

clean:
	rm -rf $(BUILD)
