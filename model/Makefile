# Bit-exact model, scene renderer and tools
BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++20 -O2 -Wall -Wextra
CPPFLAGS += -Iinclude -DGHT_PART_FILE='"$(abspath ../tests/cases/part.txt)"' \
            -DGHT_SCENE_DIR='"$(abspath ../tests/cases/scenes)"'
LDLIBS += -lpthread

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
LIBRARY := $(BUILD)/libghtmodel.a
TOOLS := $(patsubst tools/%.cpp,$(BUILD)/%,$(wildcard tools/*.cpp))
TESTS := $(BUILD)/model_tests

ACCURACY_THREADS ?= $(shell nproc)

.PHONY: all lib tools test accuracy accuracy-ci clean

all: lib tools

lib: $(LIBRARY)

tools: $(TOOLS)

$(BUILD)/obj/%.o: src/%.cpp $(wildcard include/ght/*.hpp) | $(BUILD)/obj
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/%: tools/%.cpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) $(LDLIBS) -o $@

$(TESTS): tests/model_tests.cpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) $(LDLIBS) -o $@

$(BUILD)/obj:
	mkdir -p $@

test: $(TESTS)
	$(TESTS)

accuracy: tools
	$(BUILD)/ght_accuracy --threads $(ACCURACY_THREADS)

accuracy-ci: tools
	$(BUILD)/ght_accuracy --scenes 100 --threads 4

clean:
	rm -rf $(BUILD)
