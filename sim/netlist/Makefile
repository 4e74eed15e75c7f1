# Smoke run of the top-level testbench on the synthesized netlist of ght_top
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/netlist
MODEL_BUILD ?= $(ROOT)/build/model
TB := $(ROOT)/sim/tb
VERILATOR ?= verilator
YOSYS ?= yosys
PYTHON := /usr/bin/python3
JOBS ?= $(shell nproc)
SIM_LIMIT_MS ?= 20
WALL_LIMIT ?= 7200

.PHONY: all smoke smoke-planted smoke-rtl models models-planted tools inputs clean FORCE

all: smoke

# The netlist that `make synth` writes, unless NETLIST names a JSON file. The sub-makes get
# the path, so that an RTL edit during synthesis cannot point them at another netlist.
ifeq ($(origin NETLIST),undefined)
NETLIST := $(ROOT)/$(shell $(MAKE) -s --no-print-directory -C $(ROOT) -p -n synth 2>/dev/null \
                           | sed -n 's/^NETLIST := //p')
SYNTH := $(MAKE) -C $(ROOT) synth
else
NETLIST := $(abspath $(NETLIST))
SYNTH := true
endif

# Yosys's own LUT, flip-flop, carry, LUT RAM and tristate models, read where Yosys keeps
# them. NO_INCLUDES keeps out its I/O cells, whose BB would clash with the project's.
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
YOSYS_CELLS := +define+NO_INCLUDES $(YOSYS_SHARE)/lattice/common_sim.vh \
               $(YOSYS_SHARE)/lattice/ccu2c_sim.vh
YOSYS_GATES := $(YOSYS_SHARE)/simcells.v

# The netlist has the RTL default of the setup retry period built in, so the testbench
# gets the same value and ght_top a parameter of that name that changes nothing
SETUP_RETRY_CYCLES := $(shell sed -n 's/.*SETUP_RETRY_CYCLES *= *\([0-9_]*\).*/\1/p' \
                                $(ROOT)/rtl/top/ght_top.sv | head -1 | tr -d _)
RETRY_PARAMETER := parameter int SETUP_RETRY_CYCLES = $(SETUP_RETRY_CYCLES)

MODELS := $(addprefix $(TB)/,tb_pkg.sv tb_sensor.sv tb_zbt_sram.sv tb_rgmii_source.sv \
                              tb_rgmii_sink.sv tb_i2c_slave.sv)
SUPPORT := $(TB)/tb_main.cpp $(TB)/tb_support.cpp
PRIMITIVES := $(ROOT)/sim/ecp5/ecp5_sim.sv $(CURDIR)/ecp5_block_sim.sv

# Same waivers as the RTL testbench
VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -CFLAGS -std=c++20 \
                   -CFLAGS '-DVTOP=Vtb_top -DVTOP_HEADER=\"Vtb_top.h\"'
NETLIST_CFLAGS ?= -O1

# Checks
tools:
	@for tool in $(YOSYS) yosys-config $(VERILATOR) perl; do \
	    command -v $$tool > /dev/null || { echo "FAIL tools: $$tool not found"; exit 1; }; \
	done
	@for file in $(filter-out +%,$(YOSYS_CELLS)) $(YOSYS_GATES); do \
	    [ -f $$file ] || { echo "FAIL tools: Yosys cell model $$file not found"; exit 1; }; \
	done
	@[ -n "$(SETUP_RETRY_CYCLES)" ] \
	    || { echo "FAIL tools: no SETUP_RETRY_CYCLES in ght_top.sv"; exit 1; }

# Model tools, the scenes of the ci run and the taught table, as the RTL testbench makes them
inputs:
	$(MAKE) -C $(ROOT)/model lib tools
	mkdir -p $(BUILD)/scenes
	grep -v '^#' $(ROOT)/tests/cases/tb/ci.scenes | while read name seed width height kind; do \
	    [ -n "$$name" ] || continue; \
	    extra=""; [ "$$kind" = empty ] && extra="--empty"; \
	    $(MODEL_BUILD)/ght_render --seed $$seed --width $$width --height $$height $$extra \
	        --out $(BUILD)/scenes/$$name.pgm --truth $(BUILD)/scenes/$$name.truth; \
	done
	$(MODEL_BUILD)/ght_teach --out $(BUILD)/part.rtab

# One netlist build: the JSON it came from, its Verilog and the simulator. The source
# record is rewritten only when the JSON changes, so that nothing rebuilds otherwise.
define netlist_build
$(BUILD)/$(1)/source.txt: FORCE
	mkdir -p $(BUILD)/$(1)
	[ -s $(2) ] || { echo "FAIL netlist: $(2) not found"; echo "0 passed, 1 failed"; exit 1; }
	stat -L -c '%n %s %Y' $(2) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/ght_top.v: $(BUILD)/$(1)/source.txt Makefile
	TMPDIR=/tmp $(YOSYS) -q -l $(BUILD)/$(1)/yosys.log \
	    -p "read_json $(2); write_verilog -noattr $$@.tmp"
	perl -0pi -e 's/^module ght_top\(/module ght_top #($(RETRY_PARAMETER)) (/m or die' $$@.tmp
	mv $$@.tmp $$@

$(BUILD)/$(1)/tb_sim: $(BUILD)/$(1)/ght_top.v $(TB)/tb_top.sv $(PRIMITIVES) $(MODELS) \
                      $(SUPPORT) Makefile
	$(VERILATOR) $(VERILATOR_FLAGS) -CFLAGS $(NETLIST_CFLAGS) --top-module tb_top \
	    --Mdir $(BUILD)/$(1)/obj -GSETUP_RETRY_CYCLES=$(SETUP_RETRY_CYCLES) \
	    $(PRIMITIVES) $(YOSYS_CELLS) -v $(YOSYS_GATES) $(BUILD)/$(1)/ght_top.v \
	    $(MODELS) $(TB)/tb_top.sv $(SUPPORT) -o $$@ > $(BUILD)/$(1)/build.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/build.log; echo "FAIL build: see $(BUILD)/$(1)/build.log"; \
	         echo "0 passed, 1 failed"; exit 1; }
	ln -sfn ../scenes $(BUILD)/$(1)/scenes
	ln -sfn ../part.rtab $(BUILD)/$(1)/part.rtab
endef

$(eval $(call netlist_build,real,$(NETLIST)))
$(eval $(call netlist_build,planted,$(BUILD)/planted.json))

run = cd $(ROOT) && $(BUILD)/$(1)/tb_sim +mode=smoke +model=$(MODEL_BUILD) +out=$(BUILD)/$(1) \
      +sim_limit_ms=$(SIM_LIMIT_MS) +wall_limit_s=$(WALL_LIMIT)

# Runs
smoke: tools models inputs
	$(SYNTH)
	$(MAKE) NETLIST=$(NETLIST) $(BUILD)/real/tb_sim
	$(call run,real) | tee $(BUILD)/real/smoke.log

# One LUT4 of the result formatter inverted in a copy of the netlist: the run must fail,
# and the packet of the first frame must be among its failures
PLANT_PREFIX ?= result.word_LUT4_Z
PLANT_CHECK ?= frame 64x48 a packet

$(BUILD)/planted.json: $(BUILD)/real/source.txt plant_fault.py
	$(PYTHON) plant_fault.py --prefix '$(PLANT_PREFIX)' $(NETLIST) $@

$(BUILD)/planted/source.txt: $(BUILD)/planted.json

smoke-planted: tools inputs
	$(SYNTH)
	$(MAKE) NETLIST=$(NETLIST) $(BUILD)/planted/tb_sim
	status=0; $(call run,planted) > $(BUILD)/planted/smoke.log || status=$$?; \
	cat $(BUILD)/planted/smoke.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(PLANT_CHECK): ' $(BUILD)/planted/smoke.log; then \
	    echo "smoke-planted: planted fault caught by $(PLANT_CHECK)"; \
	else \
	    echo "smoke-planted: planted fault NOT caught (exit $$status)"; exit 1; \
	fi

# Block RAM and multiplier models against the RTL of block_check, once as synthesized and
# once with bit 0 of the ROM's first word flipped, which must fail the ROM check
$(BUILD)/blocks/block_check.json: block_check.sv
	mkdir -p $(BUILD)/blocks
	TMPDIR=/tmp $(YOSYS) -q -l $(BUILD)/blocks/yosys.log -p "read_slang block_check.sv \
	    --top block_check; synth_ecp5 -nowidelut -top block_check; \
	    rename block_check block_check_netlist; write_json $@"

$(BUILD)/blocks-planted/block_check.json: $(BUILD)/blocks/block_check.json plant_fault.py
	mkdir -p $(BUILD)/blocks-planted
	$(PYTHON) plant_fault.py --top block_check_netlist --type DP16KD --prefix rom \
	    --parameter INITVAL_00 --bit 0 $< $@

define block_build
$(BUILD)/$(1)/Vtb_block_check: $(BUILD)/$(1)/block_check.json block_check.sv tb_block_check.sv \
                               ecp5_block_sim.sv Makefile
	TMPDIR=/tmp $(YOSYS) -q \
	    -p "read_json $$<; write_verilog -noattr $(BUILD)/$(1)/block_check_netlist.v"
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -Wno-TIMESCALEMOD -CFLAGS -O1 --top-module tb_block_check --Mdir $(BUILD)/$(1) \
	    $(CURDIR)/ecp5_block_sim.sv $(YOSYS_CELLS) -v $(YOSYS_GATES) $(CURDIR)/block_check.sv \
	    $(BUILD)/$(1)/block_check_netlist.v $(CURDIR)/tb_block_check.sv \
	    > $(BUILD)/$(1)/build.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/build.log; echo "FAIL build: block_check does not build"; \
	         echo "0 passed, 1 failed"; exit 1; }
endef

$(eval $(call block_build,blocks))
$(eval $(call block_build,blocks-planted))

models: tools $(BUILD)/blocks/Vtb_block_check
	$(BUILD)/blocks/Vtb_block_check | tee $(BUILD)/blocks/run.log

models-planted: tools $(BUILD)/blocks-planted/Vtb_block_check
	status=0; $(BUILD)/blocks-planted/Vtb_block_check > $(BUILD)/blocks-planted/run.log 2>&1 \
	    || status=$$?; \
	cat $(BUILD)/blocks-planted/run.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL rom: ' $(BUILD)/blocks-planted/run.log; then \
	    echo "models-planted: flipped ROM bit caught"; \
	else \
	    echo "models-planted: flipped ROM bit NOT caught (exit $$status)"; exit 1; \
	fi

# The same smoke run on the RTL, for reference
RTL_SOURCES := $(shell find $(ROOT)/rtl -name '*.sv')
RTL_PACKAGES := $(sort $(filter %_pkg.sv,$(RTL_SOURCES)))
RTL_DIRECTORIES := $(sort $(dir $(RTL_SOURCES)))
RTL_SEARCH := $(addprefix -y ,$(RTL_DIRECTORIES)) $(addprefix -I,$(RTL_DIRECTORIES)) +libext+.sv

$(BUILD)/rtl/tb_sim: $(TB)/tb_top.sv $(RTL_SOURCES) $(ROOT)/sim/ecp5/ecp5_sim.sv $(MODELS) \
                     $(SUPPORT) Makefile
	mkdir -p $(BUILD)/rtl
	$(VERILATOR) $(VERILATOR_FLAGS) -CFLAGS -O2 --top-module tb_top --Mdir $(BUILD)/rtl/obj \
	    -GSETUP_RETRY_CYCLES=$(SETUP_RETRY_CYCLES) $(RTL_SEARCH) $(ROOT)/rtl/lint.vlt \
	    $(ROOT)/sim/ecp5/ecp5_sim.sv $(RTL_PACKAGES) $(ROOT)/rtl/top/ght_top.sv $(MODELS) \
	    $(TB)/tb_top.sv $(SUPPORT) -o $@ > $(BUILD)/rtl/build.log 2>&1 \
	    || { tail -30 $(BUILD)/rtl/build.log; echo "FAIL build: RTL smoke testbench does not build"; \
	         echo "0 passed, 1 failed"; exit 1; }
	ln -sfn ../scenes $(BUILD)/rtl/scenes
	ln -sfn ../part.rtab $(BUILD)/rtl/part.rtab

smoke-rtl: tools inputs $(BUILD)/rtl/tb_sim
	$(call run,rtl) | tee $(BUILD)/rtl/smoke.log

clean:
	rm -rf $(BUILD)
