# Refinement unit tests: the solver alone and the whole unit against the model
ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl/refine
BUILD ?= $(ROOT)/build/unit/refine
MODEL_BUILD ?= $(ROOT)/build/model
MODEL_LIB := $(MODEL_BUILD)/libghtmodel.a
COS_FILE ?= $(ROOT)/rtl/vote/ght_cos_table.hex
SEED ?= 1

SOURCES = $(sort $(wildcard $(RTL_DIR)/*.sv))
VERILATOR_JOBS ?= 3
VERILATOR_FLAGS := --cc --exe --build -j $(VERILATOR_JOBS) -Wall -Wno-fatal --x-assign 0 --x-initial 0 \
    -CFLAGS "-O2 -std=c++20 -I$(ROOT)/model/include" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

.PHONY: test solve unit long faults model clean

# CI: about a minute with the model runs
test: solve unit

solve: $(BUILD)/solve/Vght_refine_solve
	$< --seed=$(SEED)

unit: $(BUILD)/unit/Vght_refine
	$< --seed=$(SEED)

# Longer runs: more systems, seeds and scenes
long: $(BUILD)/solve/Vght_refine_solve $(BUILD)/unit/Vght_refine
	for seed in 1 2 3; do $(BUILD)/solve/Vght_refine_solve --seed=$$seed --random=30000 --scenes=20 || exit 1; done
	for seed in 2 3; do $(BUILD)/unit/Vght_refine --seed=$$seed --scenes=24 --empty=6 || exit 1; done

model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(MODEL_BUILD)

$(MODEL_LIB): model

$(BUILD)/solve/Vght_refine_solve: $(SOURCES) tb_refine_solve.cpp | model
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../$(@F) --top-module ght_refine_solve \
	    $(SOURCES) $(abspath tb_refine_solve.cpp) $(MODEL_LIB) > $(@D)/build.log 2>&1 \
	    || { tail -n 30 $(@D)/build.log; exit 1; }

$(BUILD)/unit/Vght_refine: $(SOURCES) tb_refine.cpp | model
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../$(@F) --top-module ght_refine \
	    -GCOS_FILE='"$(COS_FILE)"' \
	    $(SOURCES) $(abspath tb_refine.cpp) $(MODEL_LIB) > $(@D)/build.log 2>&1 \
	    || { tail -n 30 $(@D)/build.log; exit 1; }

# Every planted fault must make its testbench report FAIL and exit non-zero
# (make -j3 faults). A fault file names the RTL file it edits, the bench that must
# catch it and any options for that bench. Only a FAIL in a case that passes without
# the fault counts, so a failure of the unchanged RTL catches nothing. A run that
# outlives FAULT_TIMEOUT has hung past every limit of the bench and counts as missed.
FAULTS := $(basename $(notdir $(wildcard faults/*.sed)))
FAULT_TIMEOUT ?= 600
FAILING_CASES := sed -n -E 's/^FAIL ([^:]*):.*/\1/p; /^FAIL [^:]*$$/p'

faults: $(addprefix $(BUILD)/fault/,$(addsuffix /result,$(FAULTS)))
	@cat $^
	@! grep -q -v ': caught' $^

$(BUILD)/fault/clean-solve.fails: $(BUILD)/solve/Vght_refine_solve
	mkdir -p $(@D)
	$< --seed=$(SEED) > $(@D)/clean-solve.log 2>&1 || true
	$(FAILING_CASES) $(@D)/clean-solve.log | sort -u > $@

$(BUILD)/fault/clean-unit.fails: $(BUILD)/unit/Vght_refine
	mkdir -p $(@D)
	$< --seed=$(SEED) > $(@D)/clean-unit.log 2>&1 || true
	$(FAILING_CASES) $(@D)/clean-unit.log | sort -u > $@

$(BUILD)/fault/%/result: faults/%.sed $(SOURCES) tb_refine.cpp tb_refine_solve.cpp \
                         $(BUILD)/fault/clean-solve.fails $(BUILD)/fault/clean-unit.fails | model
	@rm -rf $(@D); mkdir -p $(@D)/rtl
	@cp $(SOURCES) $(@D)/rtl/
	@file=$$(sed -n 's/^# file: //p' $<); \
	if [ -n "$$file" ]; then \
	    sed -i -f $< $(@D)/rtl/$$file; \
	    if cmp -s $(@D)/rtl/$$file $(RTL_DIR)/$$file; then echo "$*: sed changed nothing" > $@; exit 0; fi; \
	fi
	@bench=$$(sed -n 's/^# bench: //p' $<); args=$$(sed -n 's/^# args: //p' $<); \
	binary=$$([ "$$bench" = solve ] && echo solve/Vght_refine_solve || echo unit/Vght_refine); \
	if ! $(MAKE) -s RTL_DIR=$(@D)/rtl BUILD=$(@D) VERILATOR_JOBS=1 $(@D)/$$binary > $(@D)/make.log 2>&1; then \
	    echo "$*: bench did not build" > $@; exit 0; fi; \
	status=0; timeout --kill-after=10 $(FAULT_TIMEOUT) stdbuf -oL $(@D)/$$binary --seed=$(SEED) $$args \
	    > $(@D)/run.log 2>&1 || status=$$?; \
	$(FAILING_CASES) $(@D)/run.log | sort -u | comm -23 - $(BUILD)/fault/clean-$$bench.fails > $(@D)/new.fails; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "$*: MISSED, hung for $(FAULT_TIMEOUT) s" > $@; \
	elif [ $$status -eq 0 ]; then echo "$*: MISSED" > $@; \
	elif [ ! -s $(@D)/new.fails ]; then echo "$*: MISSED, no FAIL beyond those of the clean run" > $@; \
	else first=$$(head -n 1 $(@D)/new.fails); \
	    echo "$*: caught, $$(grep '^FAIL' $(@D)/run.log | grep -m1 -F "$$first" | cut -c1-160)" > $@; fi

clean:
	rm -rf $(BUILD)/solve $(BUILD)/unit $(BUILD)/fault
