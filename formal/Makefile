BUILD ?= $(abspath $(CURDIR)/../build/formal)
LIMIT ?= 300
export BUILD LIMIT

CHECK := sh check.sh

# one lane fills its queue against the six other lanes of the bank
FILL := FILL_RUN=true WORDS=1 MERGE_LIMIT=1 OTHER_LANES=6 VOTES=16 CHECK_DRAIN=true

# the same for a queue at a cluster, with one vote for the bank the other lanes leave free
CLUSTER_FILL := FILL_RUN=true BANK0_WORDS=1 MERGE_LIMIT=1 OTHER_LANES=6 VOTES=16 FILL_BANK1_VOTES=1
CLUSTER_DRAIN := BANK0_WORDS=1 VOTES=5 CHECK_DRAIN=true

# idle flags of the third and fourth versions
OLD_FLAGS := LOCAL_FLAGS=false START_WAITED=false HOLD_LATE=false

.PHONY: model model-negative clean

model:
	$(CHECK) pass bank_pipeline bank_pipeline.m
	$(CHECK) pass bank_pipeline_drain bank_pipeline.m CHECK_DRAIN=true VOTES=2
	$(CHECK) pass bank_pipeline_no_mask bank_pipeline.m MASK_OWN_GRANT=false
	$(CHECK) pass bank_queues bank_queues.m
	$(CHECK) pass bank_queues_drain bank_queues.m CHECK_DRAIN=true VOTES=5
	$(CHECK) pass bank_queues_fill bank_queues.m $(FILL)
	$(CHECK) pass bank_queues_fill_after_pops bank_queues.m $(FILL) READY_AFTER_POPS=true
	$(CHECK) pass cluster_queues cluster_queues.m
	$(CHECK) pass cluster_queues_six_votes cluster_queues.m BANK0_WORDS=1 VOTES=6
	$(CHECK) pass cluster_queues_drain cluster_queues.m $(CLUSTER_DRAIN)
	$(CHECK) pass cluster_queues_fill cluster_queues.m $(CLUSTER_FILL)
	$(CHECK) pass cluster_queues_fill_drain cluster_queues.m $(CLUSTER_FILL) VOTES=8 CHECK_DRAIN=true
	$(CHECK) pass scan_handover scan_handover.m
	$(CHECK) pass scan_handover_v4 scan_handover.m $(OLD_FLAGS)
	$(CHECK) pass scan_handover_v3 scan_handover.m TRANSIT=1 $(OLD_FLAGS)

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
	$(CHECK) fail cluster_queues_margin_short cluster_queues.m $(CLUSTER_FILL) FAULT=1
	$(CHECK) fail cluster_queues_bank_blind cluster_queues.m FAULT=2
	$(CHECK) fail cluster_queues_oldest_bank cluster_queues.m FAULT=3
	$(CHECK) fail cluster_queues_one_grant_flag cluster_queues.m FAULT=4
	$(CHECK) fail cluster_queues_entry_at_grant cluster_queues.m FAULT=5
	$(CHECK) fail cluster_queues_merge_in_flight cluster_queues.m FAULT=6
	$(CHECK) fail cluster_queues_grant_in_flight cluster_queues.m FAULT=7
	$(CHECK) fail cluster_queues_no_add_forward cluster_queues.m FAULT=8
	$(CHECK) fail cluster_queues_no_read_forward cluster_queues.m FAULT=9
	$(CHECK) fail cluster_queues_late_ready cluster_queues.m $(CLUSTER_FILL) FAULT=10
	$(CHECK) fail cluster_queues_fixed_pointer cluster_queues.m FAULT=11
	$(CHECK) fail cluster_queues_lone_entry cluster_queues.m $(CLUSTER_DRAIN) FAULT=12
	$(CHECK) fail cluster_queues_behind_waiting cluster_queues.m FAULT=13
	$(CHECK) fail scan_handover_early_start scan_handover.m FAULT=1
	$(CHECK) fail scan_handover_early_next_frame scan_handover.m FAULT=2
	$(CHECK) fail scan_handover_stale_idle scan_handover.m FAULT=3
	$(CHECK) fail scan_handover_idle_blind scan_handover.m IDLE_SEES_PIPELINE=false $(OLD_FLAGS)
	$(CHECK) fail scan_handover_idle_blind_input scan_handover.m IDLE_SEES_INPUT=false
	$(CHECK) fail scan_handover_idle_blind_queue scan_handover.m IDLE_SEES_QUEUE=false
	$(CHECK) fail scan_handover_start_unwaited scan_handover.m START_WAITED=false
	$(CHECK) fail scan_handover_input_unregistered scan_handover.m INPUT_BUSY=false

clean:
	rm -rf $(BUILD)
