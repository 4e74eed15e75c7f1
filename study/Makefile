BUILD ?= $(abspath $(CURDIR)/../build/study)
MODEL_BUILD := $(BUILD)/model
MODEL_LIB := $(MODEL_BUILD)/libghtmodel.a
CASES := $(abspath $(CURDIR)/../tests/cases/votes)

CXX := g++
CXXFLAGS := -std=c++20 -O2 -Wall -Wextra
CPPFLAGS := -I../model/include
SOURCES := votestream.cpp vote_path.cpp scenes.cpp
HEADERS := vote_path.hpp scenes.hpp
TOOL := $(BUILD)/votestream

.PHONY: run run-second check check-negative clean FORCE

$(MODEL_LIB): FORCE
	$(MAKE) -C ../model BUILD=$(MODEL_BUILD) lib

$(TOOL): $(SOURCES) $(HEADERS) $(MODEL_LIB)
	mkdir -p $(BUILD)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $(SOURCES) $(MODEL_LIB) -lpthread -o $@

run: $(TOOL)
	$(TOOL) run --scenes 8 --csv $(BUILD)/study.csv >$(BUILD)/study.txt 2>$(BUILD)/study.log; \
	status=$$?; cat $(BUILD)/study.txt; exit $$status

run-second: $(TOOL)
	$(TOOL) run --scenes 8 --configs second --csv $(BUILD)/second.csv >$(BUILD)/second.txt \
	    2>$(BUILD)/second.log; status=$$?; cat $(BUILD)/second.txt; exit $$status

check: $(TOOL)
	timeout 120 $(TOOL) check --cases $(CASES)

# Every planted fault and the 8-bit update weight must make the check report a
# mismatch or an overflow (exit 1). A crash or a time-out exits otherwise and fails here.
check-negative: $(TOOL)
	timeout 120 $(TOOL) check --cases $(CASES) --fault no-add-forward; test $$? -eq 1
	timeout 120 $(TOOL) check --cases $(CASES) --fault merge-blind; test $$? -eq 1
	timeout 120 $(TOOL) check --cases $(CASES) --fault grant-before-merge; test $$? -eq 1
	timeout 120 $(TOOL) check --cases $(CASES) --fault merge-in-flight; test $$? -eq 1
	timeout 120 $(TOOL) check --cases $(CASES) --fault ready-margin-1; test $$? -eq 1
	timeout 120 $(TOOL) check --cases $(CASES) --weight-bits 8; test $$? -eq 1

clean:
	rm -rf $(BUILD)
