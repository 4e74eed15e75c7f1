# Line coverage of the RTL under the top-level testbench's ci run
SHELL := /bin/bash
ROOT := $(abspath ../..)
TB := $(ROOT)/sim/tb
BUILD ?= $(ROOT)/build/coverage
MODEL_BUILD ?= $(BUILD)/model
VERILATOR ?= verilator
JOBS ?= $(shell nproc)
CI_WALL_LIMIT ?= 1800
SETUP_RETRY_CYCLES ?= 450000
TARGET_PERCENT ?= 90

RTL_PACKAGES := $(sort $(shell find $(ROOT)/rtl -name '*_pkg.sv'))
RTL_SOURCES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(shell find $(ROOT)/rtl -name '*.sv')))
RTL_DIRECTORIES := $(sort $(dir $(RTL_SOURCES)))
RTL_SEARCH := $(addprefix -y ,$(RTL_DIRECTORIES)) $(addprefix -I,$(RTL_DIRECTORIES)) +libext+.sv
MODELS := $(addprefix $(TB)/,tb_pkg.sv tb_sensor.sv tb_zbt_sram.sv tb_rgmii_source.sv tb_rgmii_sink.sv tb_i2c_slave.sv)

# tb_main.cpp writes the coverage file when Verilator builds with coverage
SUPPORT := $(TB)/tb_main.cpp $(TB)/tb_support.cpp

CLOCKS_INSTANCE := $(shell perl $(TB)/clocks_instance.pl $(ROOT)/rtl/top/ght_top.sv)
TOP_DEFINES := $(if $(CLOCKS_INSTANCE),+define+TB_CLOCKS=dut.$(CLOCKS_INSTANCE))

VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -CFLAGS -O2 -CFLAGS -std=c++20 \
                   --coverage-line

.PHONY: all sim run report clean

all: run

# Simulator
sim: $(BUILD)/tb_sim

$(BUILD)/tb_sim: $(RTL_SOURCES) $(ROOT)/sim/ecp5/ecp5_sim.sv $(MODELS) $(TB)/tb_top.sv $(SUPPORT) Makefile
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_top --Mdir $(BUILD)/obj_top \
	    -GSETUP_RETRY_CYCLES=$(SETUP_RETRY_CYCLES) \
	    -CFLAGS '-DVTOP=Vtb_top -DVTOP_HEADER=\"Vtb_top.h\"' $(RTL_SEARCH) $(TOP_DEFINES) \
	    $(ROOT)/rtl/lint.vlt $(ROOT)/sim/ecp5/ecp5_sim.sv $(RTL_PACKAGES) $(ROOT)/rtl/top/ght_top.sv \
	    $(MODELS) $(TB)/tb_top.sv \
	    $(SUPPORT) -o $@ > $(BUILD)/build_top.log 2>&1 \
	    || { tail -30 $(BUILD)/build_top.log; echo "FAIL build: see $(BUILD)/build_top.log"; exit 1; }

# Model tools, scenes and table
$(BUILD)/model.stamp:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) lib tools
	touch $@

$(BUILD)/part.rtab: $(BUILD)/model.stamp
	$(MODEL_BUILD)/ght_teach --out $@

$(BUILD)/scenes.stamp: $(BUILD)/model.stamp $(ROOT)/tests/cases/tb/ci.scenes
	mkdir -p $(BUILD)/scenes
	grep -v '^#' $(ROOT)/tests/cases/tb/ci.scenes | while read name seed width height kind; do \
	    [ -n "$$name" ] || continue; \
	    extra=""; [ "$$kind" = empty ] && extra="--empty"; \
	    $(MODEL_BUILD)/ght_render --seed $$seed --width $$width --height $$height $$extra \
	        --out $(BUILD)/scenes/$$name.pgm --truth $(BUILD)/scenes/$$name.truth || exit 1; \
	done
	touch $@

# The ci run must pass as well, because coverage of a failing run would count lines
# that went wrong.
run: sim $(BUILD)/scenes.stamp $(BUILD)/part.rtab
	rm -f $(BUILD)/coverage.dat
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim +mode=ci +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sensor_standby=2 +sim_limit_ms=80 +wall_limit_s=$(CI_WALL_LIMIT) \
	    +verilator+coverage+file+$(BUILD)/coverage.dat | tee $(BUILD)/ci.log
	$(MAKE) report

report:
	verilator_coverage --write-info $(BUILD)/coverage.info $(BUILD)/coverage.dat
	rm -rf $(BUILD)/annotated
	verilator_coverage --annotate $(BUILD)/annotated --annotate-min 1 $(BUILD)/coverage.dat > /dev/null
	python3 summarize.py --info $(BUILD)/coverage.info --root $(ROOT) --target $(TARGET_PERCENT) \
	    | tee $(BUILD)/summary.txt

clean:
	rm -rf $(BUILD)
