# Four-state reset check of ght_top in Icarus, on rewritten copies proved equal to the RTL, with a
# two-state fallback in Verilator
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/xcheck
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
JOBS ?= $(shell nproc)

RTL_PACKAGES := $(sort $(shell find $(ROOT)/rtl -name '*_pkg.sv'))
RTL_SOURCES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(shell find $(ROOT)/rtl -name '*.sv')))
RTL_DIRECTORIES := $(sort $(dir $(RTL_SOURCES)))
TOP_FILE ?= $(ROOT)/rtl/top/ght_top.sv

# Rewritten copies of the files that Icarus cannot parse are named on the command line,
# so they take the place of the originals in the search path
COMPAT := $(BUILD)/compat

.PHONY: all run equiv equiv-planted planted verilator verilator-planted clean

all: run

# Icarus
$(COMPAT)/stamp: $(RTL_SOURCES) icarus_compat.py
	rm -rf $(COMPAT)
	python3 icarus_compat.py --rtl $(ROOT)/rtl --out $(COMPAT)
	touch $@

$(BUILD)/%/tb_xcheck.vvp: $(RTL_SOURCES) $(TOP_FILE) $(ROOT)/sim/ecp5/ecp5_sim.sv tb_xcheck.sv Makefile \
                          $(COMPAT)/stamp
	mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -DSYNTHESIS -s tb_xcheck -o $@ -Y .sv \
	    $(addprefix -y ,$(RTL_DIRECTORIES)) $(addprefix -I,$(RTL_DIRECTORIES)) \
	    $(ROOT)/sim/ecp5/ecp5_sim.sv $(RTL_PACKAGES) $(TOP_FILE) $(COMPAT)/*.sv tb_xcheck.sv \
	    > $(dir $@)/compile.log 2>&1 \
	    || { grep -E 'error|sorry|syntax|assert' $(dir $@)/compile.log | grep -v 'constant selects' | sort -u; \
	         echo "FAIL icarus compile: ght_top does not build, see $(dir $@)/compile.log"; \
	         echo "0 passed, 1 failed"; exit 1; }

run: equiv $(BUILD)/icarus/tb_xcheck.vvp
	cd $(ROOT) && set -o pipefail && $(VVP) -n $(BUILD)/icarus/tb_xcheck.vvp | tee $(BUILD)/icarus/run.log

# Each rewritten copy must be proved equal to its RTL file before Icarus runs it
equiv: $(COMPAT)/stamp prove_copies.py
	set -o pipefail && python3 prove_copies.py --rtl $(ROOT)/rtl --copies $(COMPAT) --out $(BUILD)/equiv \
	    | tee $(BUILD)/equiv.log

# Planted differences in three copies: a CORDIC constant, a skipped stage of the peak
# search's tag pipeline and a narrower FIFO under the capture. Each must fail its proof.
EQUIV_PLANTED := $(BUILD)/equiv-planted/compat

equiv-planted: $(COMPAT)/stamp prove_copies.py
	rm -rf $(EQUIV_PLANTED) && mkdir -p $(EQUIV_PLANTED) && cp $(COMPAT)/*.sv $(EQUIV_PLANTED)
	perl -0pi -e 's/17\x27sd2432/17\x27sd2433/' $(EQUIV_PLANTED)/ght_cordic.sv
	perl -0pi -e 's/tag\[5\] <= tag\[5-1\];/tag[5] <= tag[5-2];/' $(EQUIV_PLANTED)/ght_peak_search.sv
	perl -0pi -e 's/\.WIDTH      \(ght_front_pkg::ENTRY_WIDTH\)/.WIDTH      (ght_front_pkg::ENTRY_WIDTH - 1)/' \
	    $(EQUIV_PLANTED)/ght_capture.sv
	for name in ght_cordic ght_peak_search ght_capture; do \
	    ! cmp -s $(COMPAT)/$$name.sv $(EQUIV_PLANTED)/$$name.sv || { echo "equiv-planted: $$name not changed"; exit 1; }; \
	done
	python3 prove_copies.py --rtl $(ROOT)/rtl --copies $(EQUIV_PLANTED) --out $(BUILD)/equiv-planted/out \
	    > $(BUILD)/equiv-planted.log; cat $(BUILD)/equiv-planted.log; missed=0; \
	for name in ght_cordic ght_peak_search ght_capture; do \
	    grep -q "^FAIL equivalence $$name:" $(BUILD)/equiv-planted.log \
	        && echo "equiv-planted: $$name fails as planted" \
	        || { echo "equiv-planted: $$name did NOT fail"; missed=1; }; \
	done; \
	test "$$(grep -c '^FAIL' $(BUILD)/equiv-planted.log)" = 3 || { echo "equiv-planted: other copies failed"; missed=1; }; \
	exit $$missed

# Planted fault: the PHY reset counter of ght_top loses its reset, so phy_reset_n must go unknown
$(BUILD)/planted/ght_top.sv: $(ROOT)/rtl/top/ght_top.sv
	mkdir -p $(dir $@)
	perl -0pe "s/if \(rst_sys\)\s*phy_reset_count <= '0;\s*else if/if/" $< > $@
	! cmp -s $< $@

planted: $(BUILD)/planted/ght_top.sv
	$(MAKE) TOP_FILE=$< $(BUILD)/icarus-planted/tb_xcheck.vvp
	cd $(ROOT) && $(VVP) -n $(BUILD)/icarus-planted/tb_xcheck.vvp | tee $(BUILD)/icarus-planted/run.log; \
	if grep -q '^FAIL phy_control' $(BUILD)/icarus-planted/run.log; then echo "planted: fault caught"; \
	else echo "planted: fault NOT caught"; exit 1; fi

# Verilator fallback
# Verilator has no unknown value, so its $isunknown is always false. We run twice with
# different random power-up values instead and compare the pin traces after reset.
VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                   -Wno-TIMESCALEMOD --x-assign unique --x-initial unique -CFLAGS -O2 \
                   --top-module tb_xcheck -DSYNTHESIS
SEEDS ?= 1 2

$(BUILD)/%/Vtb_xcheck: $(RTL_SOURCES) $(TOP_FILE) $(ROOT)/sim/ecp5/ecp5_sim.sv tb_xcheck.sv Makefile
	mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(dir $@) $(addprefix -y ,$(RTL_DIRECTORIES)) \
	    $(addprefix -I,$(RTL_DIRECTORIES)) +libext+.sv $(ROOT)/rtl/lint.vlt \
	    $(ROOT)/sim/ecp5/ecp5_sim.sv $(RTL_PACKAGES) $(TOP_FILE) tb_xcheck.sv \
	    > $(dir $@)/build.log 2>&1 || { tail -20 $(dir $@)/build.log; exit 1; }

define two_seeds
	cd $(ROOT) && for seed in $(SEEDS); do \
	    $(1)/Vtb_xcheck +verilator+rand+reset+2 +verilator+seed+$$seed +trace=$(1)/trace_$$seed.txt \
	        > $(1)/run_$$seed.log 2>&1; grep -E '^(PASS|FAIL)|passed,' $(1)/run_$$seed.log; \
	done
endef

compare = python3 compare_traces.py $(foreach seed,$(SEEDS),$(1)/trace_$(seed).txt) > $(1)/compare.log; \
	status=$$?; cat $(1)/compare.log

verilator: $(BUILD)/verilator/Vtb_xcheck
	$(call two_seeds,$(BUILD)/verilator)
	$(call compare,$(BUILD)/verilator); exit $$status

verilator-planted: $(BUILD)/planted/ght_top.sv
	$(MAKE) TOP_FILE=$< $(BUILD)/verilator-planted/Vtb_xcheck
	$(call two_seeds,$(BUILD)/verilator-planted)
	$(call compare,$(BUILD)/verilator-planted)
	grep -q '^FAIL phy_reset_n' $(BUILD)/verilator-planted/compare.log \
	    && echo "verilator-planted: fault caught" \
	    || { echo "verilator-planted: fault NOT caught"; exit 1; }

clean:
	rm -rf $(BUILD)
