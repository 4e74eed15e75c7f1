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

# Modules are found by file name, so that a file ght_top does not use is never parsed.
# RTL_OVERRIDE names a folder searched first, for the planted-fault builds.
RTL_OVERRIDE ?=
RTL_SEARCH := $(addprefix -y ,$(RTL_OVERRIDE) $(RTL_DIRECTORIES)) $(addprefix -I,$(RTL_DIRECTORIES)) +libext+.sv
MODELS := tb_pkg.sv tb_sensor.sv tb_zbt_sram.sv tb_rgmii_source.sv tb_rgmii_sink.sv tb_i2c_slave.sv
SUPPORT := tb_main.cpp tb_support.cpp

# Instance of ght_clocks in ght_top, for the PLL lock checks. TB_PROBES enables the rates
# run's probes of ght_top's nets, which a synthesized netlist does not keep.
CLOCKS_INSTANCE := $(shell perl clocks_instance.pl $(ROOT)/rtl/top/ght_top.sv)
TOP_DEFINES := $(if $(CLOCKS_INSTANCE),+define+TB_CLOCKS=dut.$(CLOCKS_INSTANCE)) +define+TB_PROBES

VERILATOR_FLAGS := --cc --exe --build --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -CFLAGS -O2 -CFLAGS -std=c++20

.PHONY: all sim loopback model scenes-ci scenes-full ci ci-planted readback-planted rgmii-planted \
        sram-window-planted full selftest selftest-negative scenes20 scene-runs rates rates-fast \
        rates-planted clean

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
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) lib tools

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

# The two ends of the SRAM read return delay in the timing budget, each with its end of
# the clock delay cell's tap size. SRAM_END=early or SRAM_END=late moves the ci run there.
SRAM_END ?=
SRAM_early := +sram_board_ns=2.10 +delay_tap_ps=20
SRAM_late := +sram_board_ns=6.37 +delay_tap_ps=30

# Runs
ci: sim scenes-ci $(BUILD)/part.rtab
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim +mode=ci +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sensor_standby=2 +sim_limit_ms=80 +wall_limit_s=$(CI_WALL_LIMIT) $(SRAM_$(SRAM_END)) \
	    | tee $(BUILD)/ci$(SRAM_END:%=-%).log

# Read captures 0.3 ns outside either end of the window, in the smoke run: the first
# frame's packet must fail at both
sram-window-planted: sim scenes-ci $(BUILD)/part.rtab
	cd $(ROOT) && missed=0; \
	for outside in "early +sram_board_ns=1.80 +delay_tap_ps=20" "late +sram_board_ns=6.67 +delay_tap_ps=30"; do \
	    set -- $$outside; log=$(BUILD)/sram-window-planted-$$1.log; \
	    $(BUILD)/tb_sim +mode=smoke +model=$(MODEL_BUILD) +out=$(BUILD) $$2 $$3 +sim_limit_ms=20 \
	        +wall_limit_s=$(CI_WALL_LIMIT) > $$log; status=$$?; tail -4 $$log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL frame 64x48 a packet: ' $$log; then \
	        echo "sram-window-planted: capture past the $$1 end caught"; \
	    else \
	        echo "sram-window-planted: capture past the $$1 end NOT caught"; missed=1; \
	    fi; \
	done; exit $$missed

# Directed cases with wrong expectations, whose checks must all fail. A dot in a name
# stands for a space, since grep takes it as any character.
PLANTED_CHECKS := sensor_standby truncated_frame.counts truncated_frame.packet \
    deadline_recovery.counts deadline_recovery.packet \
    thresh_high_mid_frame.running.frame.edge.list thresh_high_mid_frame.next.frame.edge.list \
    table_select_mid_frame.running.frame.packet table_select_mid_frame.next.frame.packet \
    readback_busy readback.transmit.order readback.edge.map.lines refined_part.pose.found \
    refine_mem_reset.dropped.frame rgmii_corner.hold.rising rgmii_corner.hold.falling \
    commit_pending_without_frames readback_before_first_frame read_only_write_ignored \
    register_write_bits reg_read_too_long unmapped_read_refused commands_in_flight \
    table_data_range table_commit_slot_range readback_range run_cleared.running.frame.packet \
    run_cleared.frame.not.started results_cleared.no.packet run_restored.packet \
    registers_mid_frame.running.frame.counts registers_mid_frame.running.frame.packet \
    registers_mid_frame.next.frame.counts registers_mid_frame.next.frame.packet \
    readback_newer_frame.refused readback_newer_frame.lines trigger_slot.packet \
    exposure_in_frame.flag exposure_in_frame.next.frame.packet readback_memory_reset.lines \
    tx_reset.queued.reply \
    short_blanking.first.frame.result short_blanking.first.frame.stored.whole \
    short_blanking.second.frame short_blanking_90.first.frame.result \
    short_blanking_90.first.frame.stored.whole short_blanking_90.second.frame \
    result_burst.sequence result_burst.next.frame.packet result_burst.next.frame.edge.list \
    result_burst.next.frame.maps

ci-planted: sim scenes-ci $(BUILD)/part.rtab
	cd $(ROOT) && $(BUILD)/tb_sim +mode=ci +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sensor_standby=2 +plant=all +sim_limit_ms=80 +wall_limit_s=$(CI_WALL_LIMIT) \
	    > $(BUILD)/ci-planted.log; cat $(BUILD)/ci-planted.log; missed=0; \
	for check in $(PLANTED_CHECKS); do \
	    grep -q "^FAIL $$check: " $(BUILD)/ci-planted.log \
	        && echo "ci-planted: $$check fails as planted" \
	        || { echo "ci-planted: $$check did NOT fail"; missed=1; }; \
	done; exit $$missed

# A scratch copy of the readback unit whose image lines are 213 words apart instead of
# 214, run through the readback cases alone. The image lines check must fail.
READBACK_PLANTED := $(BUILD)/readback-planted

readback-planted: scenes-ci $(BUILD)/part.rtab
	mkdir -p $(READBACK_PLANTED)/rtl
	perl -pe "s/assign line_stride = image \? 19'd214/assign line_stride = image ? 19'd213/" \
	    $(ROOT)/rtl/readback/ght_readback.sv > $(READBACK_PLANTED)/rtl/ght_readback.sv
	! cmp -s $(ROOT)/rtl/readback/ght_readback.sv $(READBACK_PLANTED)/rtl/ght_readback.sv
	$(MAKE) BUILD=$(READBACK_PLANTED) RTL_OVERRIDE=$(READBACK_PLANTED)/rtl $(READBACK_PLANTED)/tb_sim
	cd $(ROOT) && $(READBACK_PLANTED)/tb_sim +mode=readback +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sim_limit_ms=20 +wall_limit_s=$(CI_WALL_LIMIT) > $(READBACK_PLANTED)/run.log; \
	cat $(READBACK_PLANTED)/run.log; \
	grep -q '^FAIL readback image lines: ' $(READBACK_PLANTED)/run.log \
	    && echo "readback-planted: fault caught" \
	    || { echo "readback-planted: fault NOT caught"; exit 1; }

# A scratch copy of the RGMII receive pins with four taps in the input delay lines, run
# through the ci scenario at the long end of the tap. The setup corner must fail and
# both hold corners pass.
RGMII_PLANTED := $(BUILD)/rgmii-planted

rgmii-planted: scenes-ci $(BUILD)/part.rtab
	mkdir -p $(RGMII_PLANTED)/rtl
	perl -pe 's/localparam int RX_DELAY_TAPS = 0;/localparam int RX_DELAY_TAPS = 4;/' \
	    $(ROOT)/rtl/net/ght_rgmii_rx.sv > $(RGMII_PLANTED)/rtl/ght_rgmii_rx.sv
	! cmp -s $(ROOT)/rtl/net/ght_rgmii_rx.sv $(RGMII_PLANTED)/rtl/ght_rgmii_rx.sv
	$(MAKE) BUILD=$(RGMII_PLANTED) RTL_OVERRIDE=$(RGMII_PLANTED)/rtl $(RGMII_PLANTED)/tb_sim
	cd $(ROOT) && $(RGMII_PLANTED)/tb_sim +mode=ci +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sensor_standby=2 +delay_tap_ps=30 +sim_limit_ms=80 +wall_limit_s=$(CI_WALL_LIMIT) \
	    > $(RGMII_PLANTED)/run.log; \
	grep -E "rgmii_corner|^[0-9]+ passed" $(RGMII_PLANTED)/run.log; \
	grep -q '^FAIL rgmii_corner setup: ' $(RGMII_PLANTED)/run.log \
	    && grep -q '^PASS rgmii_corner hold rising: ' $(RGMII_PLANTED)/run.log \
	    && grep -q '^PASS rgmii_corner hold falling: ' $(RGMII_PLANTED)/run.log \
	    && echo "rgmii-planted: four taps fail the setup corner only" \
	    || { echo "rgmii-planted: fault NOT caught as planted"; exit 1; }

full: sim scenes-full $(BUILD)/part.rtab
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim +mode=full +model=$(MODEL_BUILD) +out=$(BUILD) \
	    +sim_limit_ms=60 +wall_limit_s=7200 | tee $(BUILD)/full.log

# The scenes of rtl20.seeds, each as a full frame in its own simulator, SCENE_JOBS at a
# time. Seeds from 500000 on are empty scenes, as in the accuracy run. A scene's rule never
# fails, so that every scene runs, and the summary fails on any miss.
SCENE_JOBS ?= 6
SCENES20_SEEDS ?= $(shell grep -Eo '^[0-9]+' $(ROOT)/tests/cases/scenes/rtl20.seeds)
SCENES20_DIR := $(BUILD)/scenes20
SCENE_PLUSARGS ?=

scenes20: sim model $(BUILD)/part.rtab
	rm -rf $(SCENES20_DIR)
	mkdir -p $(SCENES20_DIR)
	$(MAKE) -j$(SCENE_JOBS) scene-runs
	/usr/bin/python3 summarize_scenes.py --dir $(SCENES20_DIR) --out $(SCENES20_DIR)/summary.txt \
	    $(SCENES20_SEEDS)

scene-runs: $(foreach seed,$(SCENES20_SEEDS),$(SCENES20_DIR)/$(seed)/run.log)

$(SCENES20_DIR)/%/run.log:
	mkdir -p $(@D)
	extra=""; [ $* -ge 500000 ] && extra="--empty"; \
	$(MODEL_BUILD)/ght_render --seed $* --width 640 --height 480 $$extra \
	    --out $(@D)/scene.pgm --truth $(@D)/scene.truth > $(@D)/render.log 2>&1; \
	cd $(ROOT) && $(BUILD)/tb_sim +mode=full +scene=$(@D)/scene.pgm +table=$(BUILD)/part.rtab \
	    +model=$(MODEL_BUILD) +out=$(@D) +sim_limit_ms=60 +wall_limit_s=7200 $(SCENE_PLUSARGS) \
	    > $@.part 2>&1; echo "exit status $$?" >> $@.part; mv $@.part $@

# Six consecutive frames at 50 frames a second with the SRAM monitor and the probes
RATES_DIR := $(BUILD)/rates
RATES_ARGS := +mode=rates +model=$(MODEL_BUILD) +table=$(BUILD)/part.rtab \
    +plate_table=$(BUILD)/plate.rtab +plate_part=tests/cases/part_slot.txt +sram_monitor \
    +sim_limit_ms=160 +wall_limit_s=14400

$(BUILD)/plate.rtab: model
	mkdir -p $(BUILD)
	$(MODEL_BUILD)/ght_teach --part $(ROOT)/tests/cases/part_slot.txt --out $@

rates: sim model $(BUILD)/part.rtab $(BUILD)/plate.rtab
	mkdir -p $(RATES_DIR)/scenes
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim $(RATES_ARGS) +out=$(RATES_DIR) \
	    | tee $(RATES_DIR)/rates.log

# The same frames at the fast end of the sensor clock tolerance, PIXCLK held 2% above 21 MHz
RATES_FAST_PPM ?= 20000

rates-fast: sim model $(BUILD)/part.rtab $(BUILD)/plate.rtab
	mkdir -p $(RATES_DIR)-fast/scenes
	cd $(ROOT) && set -o pipefail && $(BUILD)/tb_sim $(RATES_ARGS) +out=$(RATES_DIR)-fast \
	    +pixclk_fast_ppm=$(RATES_FAST_PPM) | tee $(RATES_DIR)-fast/rates.log

# Tight limits, a long deadline, one probe count off and a flipped golden edge angle: every
# rates check except the packets must fail
RATES_PLANTED_CHECKS := rates.latency rates.deadline.reached rates.probes rates.sram.per.frame \
    rates.sram.1.ms.window rates.refinement.rate rates.scan.before.next.frame \
    $(foreach k,0 1 2 3 4 5,rates.frame.$(k).edge.list rates.frame.$(k).maps)

rates-planted: sim model $(BUILD)/part.rtab $(BUILD)/plate.rtab
	mkdir -p $(RATES_DIR)-planted/scenes
	cd $(ROOT) && $(BUILD)/tb_sim $(RATES_ARGS) +out=$(RATES_DIR)-planted +plant=rates \
	    +corrupt=edge5 > $(RATES_DIR)-planted/rates.log; cat $(RATES_DIR)-planted/rates.log; \
	missed=0; \
	for check in $(RATES_PLANTED_CHECKS); do \
	    grep -q "^FAIL $$check: " $(RATES_DIR)-planted/rates.log \
	        && echo "rates-planted: $$check fails as planted" \
	        || { echo "rates-planted: $$check did NOT fail"; missed=1; }; \
	done; exit $$missed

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
