# Refinement unit alone: lint, and place and route out of context at 120 MHz

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/refine
SEED  ?= 1
RTL   := $(sort $(wildcard $(ROOT)/rtl/refine/ght_refine*.sv))

.PHONY: lint ooc

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/lint.vlt $(RTL) --top-module ght_refine

# The cosine table is read relative to the checkout, so Yosys runs there.
# nextpnr fails the target when the clock misses 120 MHz.
ooc:
	mkdir -p $(BUILD)/seed$(SEED)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL) --top ght_refine; \
	    synth_ecp5 -nowidelut -top ght_refine; tee -o $(BUILD)/stat.txt stat; write_json $(BUILD)/refine.json"
	grep -E "LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D" $(BUILD)/stat.txt
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 \
	    --placer static --seed $(SEED) --json $(BUILD)/refine.json \
	    --report $(BUILD)/seed$(SEED)/report.json --detailed-timing-report \
	    --log $(BUILD)/seed$(SEED)/nextpnr.log -q
	grep -E "Max frequency|TRELLIS_COMB|DP16KD:|MULT18X18D:" $(BUILD)/seed$(SEED)/nextpnr.log | sort -u
