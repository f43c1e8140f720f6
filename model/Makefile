# A serial build takes well over a minute, so the model always builds in parallel.
MAKEFLAGS += -j$(shell nproc)

CXX ?= g++
CXXFLAGS ?= -O2 -g
CXXFLAGS += -std=c++17 -Wall -Wextra -Werror -Iinclude -MMD -MP -DFSIC_CASES_DIR=\"$(abspath ../tests/cases)\"

# The unit models and the bit-exact receiver composition are built when all four unit models are there.
# UNITS=0 leaves them out and builds into its own folder.
UNIT_NAMES := demodulator estimator remodulator subtractor
UNITS ?= $(if $(filter 4,$(words $(wildcard $(UNIT_NAMES:%=src/%.cpp)))),1,0)
BUILD := ../build/model$(if $(filter 0,$(UNITS)),/framework)

CORE_NAMES := records crc scrambler frame deframer datagram scenario adc channel receiver
ifeq ($(UNITS),1)
ifneq ($(words $(wildcard $(UNIT_NAMES:%=src/%.cpp))),4)
$(error UNITS=1 needs src/demodulator.cpp, estimator.cpp, remodulator.cpp and subtractor.cpp)
endif
CORE_NAMES += $(UNIT_NAMES)
CXXFLAGS += -DFSIC_WITH_UNITS=1
endif

CORE_OBJECTS := $(CORE_NAMES:%=$(BUILD)/obj/%.o)
TOOLS := fsic_channel fsic_receiver fsic_vectors
TOOL_BINARIES := $(TOOLS:%=$(BUILD)/%)
TEST_SOURCES := $(wildcard tests/*.cpp)
TEST_OBJECTS := $(TEST_SOURCES:tests/%.cpp=$(BUILD)/obj/tests/%.o)
RUNNER := $(BUILD)/fsic_model_tests

.PHONY: all test clean

all: $(TOOL_BINARIES) $(RUNNER)

$(BUILD)/obj/%.o: src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tools/%.o: tools/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libfsic.a: $(CORE_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/%: $(BUILD)/obj/tools/%.o $(BUILD)/libfsic.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(RUNNER): $(TEST_OBJECTS) $(BUILD)/libfsic.a
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(RUNNER)
	$(RUNNER)

clean:
	rm -rf $(BUILD)

-include $(wildcard $(BUILD)/obj/*.d $(BUILD)/obj/tools/*.d $(BUILD)/obj/tests/*.d)
.SECONDARY:
