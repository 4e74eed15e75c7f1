BUILD ?= $(abspath $(CURDIR)/../build/formal)
LIMIT ?= 300
export BUILD LIMIT

CHECK := sh check.sh

.PHONY: model model-negative clean

model:
	$(CHECK) pass bank_pipeline bank_pipeline.m
	$(CHECK) pass scan_handover scan_handover.m
	$(CHECK) pass scan_handover_idle_blind scan_handover.m IDLE_SEES_PIPELINE=false

model-negative:
	$(CHECK) fail bank_pipeline_no_add_forward bank_pipeline.m FAULT=1
	$(CHECK) fail bank_pipeline_merge_blind bank_pipeline.m FAULT=2
	$(CHECK) fail bank_pipeline_read_forward_only bank_pipeline.m FAULT=3
	$(CHECK) fail scan_handover_early_start scan_handover.m FAULT=1
	$(CHECK) fail scan_handover_early_next_frame scan_handover.m FAULT=2
	$(CHECK) fail scan_handover_direct_read scan_handover.m FAULT=3 IDLE_SEES_PIPELINE=false

clean:
	rm -rf $(BUILD)
