# Top-level testbench of ght_top
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb
MODEL_BUILD ?= $(ROOT)/build/model
VERILATOR ?= verilator
JOBS ?= $(shell nproc)
CI_WALL_LIMIT ?= 420

# Sensor setup retry of ght_top, 5 ms instead of 100 ms, so that the standby case of the
# ci run waits a few milliseconds of simulated time
SETUP_RETRY_CYCLES ?= 450000

RTL_PACKAGES := $(sort $(shell find $(ROOT)/rtl -name '*_pkg.sv'))
RTL_SOURCES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(shell find $(ROOT)/rtl -name '*.sv')))
RTL_DIRECTORIES := $(sort $(dir $(RTL_SOURCES)))

# Modules are found by file name, so that a file ght_top does not use is never parsed
RTL_SEARCH := $(addprefix -y ,$(RTL_DIRECTORIES)) $(addprefix -I,$(RTL_DIRECTORIES)) +libext+.sv
MODELS := tb_pkg.sv tb_sensor.sv tb_zbt_sram.sv tb_rgmii_source.sv tb_rgmii_sink.sv tb_i2c_slave.sv
SUPPORT := tb_main.cpp tb_support.cpp

# Instance of ght_clocks in ght_top, for the PLL lock checks
CLOCKS_INSTANCE := $(shell perl clocks_instance.pl $(ROOT)/rtl/top/ght_top.sv)
TOP_DEFINES := $(if $(CLOCKS_INSTANCE),+define+TB_CLOCKS=dut.$(CLOCKS_INSTANCE))

VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -CFLAGS -O2 -CFLAGS -std=c++20

.PHONY: all sim loopback model scenes-ci scenes-full ci ci-planted full selftest selftest-negative clean

all: sim

# Simulators
sim: $(BUILD)/tb_sim

$(BUILD)/tb_sim: $(RTL_SOURCES) $(ROOT)/sim/ecp5/ecp5_sim.sv $(MODELS) tb_top.sv $(SUPPORT) Makefile
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_top --Mdir $(BUILD)/obj_top \
	    -GSETUP_RETRY_CYCLES=$(SETUP_RETRY_CYCLES) \
	    -CFLAGS '-DVTOP=Vtb_top -DVTOP_HEADER=\"Vtb_top.h\"' $(RTL_SEARCH) $(TOP_DEFINES) \
	    $(ROOT)/rtl/lint.vlt $(ROOT)/sim/ecp5/ecp5_sim.sv $(RTL_PACKAGES) $(ROOT)/rtl/top/ght_top.sv \
	    $(MODELS) tb_top.sv \
	    $(abspath $(SUPPORT)) -o $@ > $(BUILD)/build_top.log 2>&1 \
	    || { tail -30 $(BUILD)/build_top.log; echo "FAIL build: testbench and ght_top do not build, see $(BUILD)/build_top.log"; \
	         echo "0 passed, 1 failed"; exit 1; }

loopback: $(BUILD)/tb_loopback

$(BUILD)/tb_loopback: $(MODELS) tb_loopback.sv $(SUPPORT) Makefile
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_loopback --Mdir $(BUILD)/obj_loopback \
	    -CFLAGS '-DVTOP=Vtb_loopback -DVTOP_HEADER=\"Vtb_loopback.h\"' \
	    $(MODELS) tb_loopback.sv $(abspath $(SUPPORT)) -o $@ > $(BUILD)/build_loopback.log 2>&1 \
	    || { tail -30 $(BUILD)/build_loopback.log; exit 1; }

# Model tools, scenes and the taught table; a tool that fails stops the run
model:
	$(MAKE) -C $(ROOT)/model lib tools

$(BUILD)/part.rtab: model
	mkdir -p $(BUILD)
	$(MODEL_BUILD)/ght_teach --out $@

define render
	mkdir -p $(BUILD)/scenes
	grep -v '^#' $(1) | while read name seed width height kind; do \
	    [ -n "$$name" ] || continue; \
	    extra=""; [ "$$kind" = empty ] && extra="--empty"; \
	    $(MODEL_BUILD)/ght_render --seed $$seed --width $$width --height $$height $$extra \
	        --out $(BUILD)/scenes/$$name.pgm --truth $(BUILD)/scenes/$$name.truth \
	        || exit 1; \
	done
endef

scenes-ci: model
	$(call render,$(ROOT)/tests/cases/tb/ci.scenes)

scenes-full: model
	$(call render,$(ROOT)/tests/cases/tb/full.scenes)

# Runs
ci: sim scenes-ci $(BUILD)/part.rtab
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim +mode=ci +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sensor_standby=2 +sim_limit_ms=80 +wall_limit_s=$(CI_WALL_LIMIT) | tee $(BUILD)/ci.log

# Directed cases with wrong expectations, whose checks must all fail. A dot in a name
# stands for a space, since grep takes it as any character.
PLANTED_CHECKS := sensor_standby truncated_frame.counts truncated_frame.packet \
    deadline_recovery.counts deadline_recovery.packet \
    thresh_high_mid_frame.running.frame.edge.list thresh_high_mid_frame.next.frame.edge.list \
    table_select_mid_frame.running.frame.packet table_select_mid_frame.next.frame.packet

ci-planted: sim scenes-ci $(BUILD)/part.rtab
	cd $(ROOT) && $(BUILD)/tb_sim +mode=ci +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sensor_standby=2 +plant=all +sim_limit_ms=80 +wall_limit_s=$(CI_WALL_LIMIT) \
	    > $(BUILD)/ci-planted.log; cat $(BUILD)/ci-planted.log; missed=0; \
	for check in $(PLANTED_CHECKS); do \
	    grep -q "^FAIL $$check: " $(BUILD)/ci-planted.log \
	        && echo "ci-planted: $$check fails as planted" \
	        || { echo "ci-planted: $$check did NOT fail"; missed=1; }; \
	done; exit $$missed

full: sim scenes-full $(BUILD)/part.rtab
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim +mode=full +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sim_limit_ms=60 +wall_limit_s=7200 | tee $(BUILD)/full.log

selftest: loopback $(BUILD)/part.rtab
	$(call render,$(ROOT)/tests/cases/tb/loopback.scenes)
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_loopback +model=$(MODEL_BUILD) +out=$(BUILD) \
	    | tee $(BUILD)/selftest.log

# A flipped golden byte must make the packet check fail
selftest-negative: loopback $(BUILD)/part.rtab
	$(call render,$(ROOT)/tests/cases/tb/loopback.scenes)
	cd $(ROOT) && $(BUILD)/tb_loopback +model=$(MODEL_BUILD) +out=$(BUILD) +corrupt=17 \
	    > $(BUILD)/selftest-negative.log; status=$$?; cat $(BUILD)/selftest-negative.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL loopback result packet: .*\[17\]' $(BUILD)/selftest-negative.log; then \
	    echo "selftest-negative: planted fault detected"; \
	else \
	    echo "selftest-negative: planted fault NOT detected"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
