# Frame sequencer (Verilator, SV testbench with --timing)

SHELL   := /bin/bash
ROOT    := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl/top
BUILD   ?= $(ROOT)/build/unit/ctrl
FRAMES  ?= 300
JOBS    ?= 3

VERILATE := verilator --binary --timing -O2 -j $(JOBS) \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

# seed:store_levels:crowded[:stall], where store_levels=1 is the ght_table_store behaviour and
# stall holds the result formatter off for that many frames
RUNS := 1:1:0 2:1:0 1:0:0 1:1:1 3:1:1:300

# Frame start in the clock in which a result frees a record or buffers, and one and two clocks
# later: record and buffers of a stored frame, buffers alone, record of a dropped frame, and
# the record that a frame of a full ring waits for
CASES := ring_same ring_next ring_second buffers_same buffers_next buffers_second \
         dropped_frame_same dropped_frame_next dropped_frame_second \
         waiting_frame_same waiting_frame_next waiting_frame_second

.PHONY: test build lint faults timing timing-runs clean

test: build
	@rm -f $(BUILD)/results.txt
	@for run in $(RUNS); do \
	    IFS=: read seed levels crowded stall <<< "$$run"; stall=$${stall:-0}; \
	    ../common/run.sh "frame_ctrl seed=$$seed store_levels=$$levels crowded=$$crowded stall=$$stall" \
	        $(BUILD)/frame_ctrl_$${seed}_$${levels}_$${crowded}_$${stall}.log \
	        $(BUILD)/sim/Vtb_frame_ctrl +seed=$$seed +store_levels=$$levels +crowded=$$crowded +stall=$$stall \
	        +frames=$(FRAMES); \
	done | tee -a $(BUILD)/results.txt
	@for name in $(CASES); do \
	    ../common/run.sh "frame_ctrl_race case=$$name" $(BUILD)/frame_ctrl_race_$$name.log \
	        $(BUILD)/race/Vtb_frame_ctrl_race +case=$$name; \
	done | tee -a $(BUILD)/results.txt
	@passed=$$(grep -c '^PASS' $(BUILD)/results.txt); failed=$$(grep -c '^FAIL' $(BUILD)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

build: $(BUILD)/sim/Vtb_frame_ctrl $(BUILD)/race/Vtb_frame_ctrl_race

$(BUILD)/sim/Vtb_frame_ctrl: tb_frame_ctrl.sv $(RTL_DIR)/ght_frame_ctrl.sv
	mkdir -p $(@D)
	$(VERILATE) --Mdir $(@D) --top-module tb_frame_ctrl \
	    $(RTL_DIR)/ght_frame_ctrl.sv tb_frame_ctrl.sv > $(BUILD)/build.log 2>&1

$(BUILD)/race/Vtb_frame_ctrl_race: tb_frame_ctrl_race.sv $(RTL_DIR)/ght_frame_ctrl.sv
	mkdir -p $(@D)
	$(VERILATE) --Mdir $(@D) --top-module tb_frame_ctrl_race \
	    $(RTL_DIR)/ght_frame_ctrl.sv tb_frame_ctrl_race.sv > $(BUILD)/build_race.log 2>&1

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/lint.vlt $(ROOT)/rtl/top/ght_frame_ctrl.sv --top-module ght_frame_ctrl

faults:
	./plant_faults.py $(BUILD)/faults

clean:
	rm -rf $(BUILD)/sim $(BUILD)/race $(BUILD)/*.log $(BUILD)/results.txt

# Out of context at 120 MHz
OOC := $(ROOT)/build/ooc

timing: timing-runs
	python3 $(ROOT)/tools/ooc_summary.py --build $(OOC) ght_frame_ctrl

timing-runs: $(OOC)/ght_frame_ctrl/seed1/report.json

$(OOC)/ght_frame_ctrl/seed1/report.json: $(BUILD)/synth/ght_frame_ctrl.json
	$(ROOT)/flow/ooc_pnr.sh $< $(@D) 1 clk=120

$(BUILD)/synth/ght_frame_ctrl.json: $(RTL_DIR)/ght_frame_ctrl.sv
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/ght_frame_ctrl.yosys.log -p "read_slang $< --top ght_frame_ctrl; \
	    synth_ecp5 -nowidelut -top ght_frame_ctrl -json $@; tee -q -o $(@D)/ght_frame_ctrl.stat stat"
