# Accumulator unit testbench, unit synthesis and planted faults
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/acc
RTL := $(ROOT)/rtl/acc
SOURCES := ght_accumulator.sv ght_acc_group.sv ght_lane_fifo.sv ght_crossbar.sv \
           ght_bank.sv ght_peak_search.sv
MODEL_LIB := $(ROOT)/build/model/libghtmodel.a
VOTES := $(ROOT)/tests/cases/votes
SEED ?= 1
FIFO_DEPTH ?= 8

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-fatal --x-assign 0 --x-initial 0 \
    -CFLAGS "-O2 -std=c++20 -I$(ROOT)/model/include" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

.PHONY: test lint synth faults clean model

test: $(BUILD)/depth$(FIFO_DEPTH)/Vght_accumulator
	$< --seed=$(SEED) --votes=$(VOTES)

model:
	$(MAKE) -C $(ROOT)/model lib

$(MODEL_LIB): model

$(BUILD)/depth%/Vght_accumulator: $(addprefix $(RTL)/,$(SOURCES)) tb_accumulator.cpp | model
	mkdir -p $(BUILD)/depth$*
	verilator $(VERILATOR_FLAGS) -GFIFO_DEPTH=$* -Mdir $(BUILD)/depth$*/obj \
	    -o ../Vght_accumulator --top-module ght_accumulator \
	    $(addprefix $(RTL)/,$(SOURCES)) $(abspath tb_accumulator.cpp) $(MODEL_LIB)

lint:
	for top in $(basename $(SOURCES)); do \
	    verilator --lint-only -Wall --top-module $$top $(addprefix $(RTL)/,$(SOURCES)) || exit 1; \
	done

# One group alone, out of context at 120 MHz
synth:
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && TMPDIR=/tmp yosys -l group_yosys.log -p \
	    "read_slang $(RTL)/ght_acc_group.sv $(RTL)/ght_lane_fifo.sv $(RTL)/ght_crossbar.sv $(RTL)/ght_bank.sv --top ght_acc_group; \
	     synth_ecp5 -nowidelut -top ght_acc_group -json group.json; tee -o group_stat.txt stat"
	cd $(BUILD)/synth && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json group.json --freq 120 --seed 1 --report group_report.json -l group_nextpnr.log
	cd $(BUILD)/synth && TMPDIR=/tmp yosys -l search_yosys.log -p \
	    "read_slang $(RTL)/ght_peak_search.sv --top ght_peak_search; \
	     synth_ecp5 -nowidelut -top ght_peak_search -json search.json; tee -o search_stat.txt stat"
	cd $(BUILD)/synth && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json search.json --freq 120 --seed 1 --report search_report.json -l search_nextpnr.log

# Every planted fault must make the testbench fail (make -j4 faults)
FAULTS := $(basename $(notdir $(wildcard faults/*.sed)))

faults: $(addprefix $(BUILD)/fault/,$(addsuffix /detected,$(FAULTS)))
	@cat $^

$(BUILD)/fault/%/detected: faults/%.sed $(addprefix $(RTL)/,$(SOURCES)) tb_accumulator.cpp | model
	@rm -rf $(@D); mkdir -p $(@D)/rtl $(@D)/obj
	@cp $(addprefix $(RTL)/,$(SOURCES)) $(@D)/rtl/
	@file=$$(sed -n 's/^# file: //p' $<); sed -i -f $< $(@D)/rtl/$$file; \
	    if cmp -s $(@D)/rtl/$$file $(RTL)/$$file; then echo "$*: sed changed nothing"; exit 1; fi
	@verilator $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../Vght_accumulator --top-module ght_accumulator \
	    $(addprefix $(@D)/rtl/,$(SOURCES)) $(abspath tb_accumulator.cpp) $(MODEL_LIB) > $(@D)/build.log 2>&1 \
	    || { echo "$*: build failed"; exit 1; }
	@if $(@D)/Vght_accumulator --seed=$(SEED) --votes=$(VOTES) > $(@D)/run.log 2>&1; then \
	    echo "$*: NOT DETECTED"; exit 1; fi
	@echo "$*: detected, $$(grep -c FAILED $(@D)/run.log) cases failed, first: $$(grep -m1 'FAIL ' $(@D)/run.log)" > $@

clean:
	rm -rf $(BUILD)/depth* $(BUILD)/fault
