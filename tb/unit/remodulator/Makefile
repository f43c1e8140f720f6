ROOT := $(abspath ../../..)
TB_LINK ?= 0
BUILD := $(ROOT)/build/unit/remodulator/link$(TB_LINK)
COVERAGE_BUILD := $(ROOT)/build/unit/remodulator/coverage

RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/remod/remod_tables_pkg.sv \
       $(ROOT)/rtl/remod/remod_fused_adder.sv $(ROOT)/rtl/remod/remodulator.sv
UNIT_RTL := $(ROOT)/rtl/remod/remodulator.sv $(ROOT)/rtl/remod/remod_fused_adder.sv
MODEL := $(ROOT)/model/src/remodulator.cpp
TESTBENCH := remodulator_harness.sv remodulator_tb.cpp

VERILATOR_FLAGS = --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module remodulator_harness -GLINK=$(TB_LINK) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DTB_LINK=$(TB_LINK)"

.PHONY: all test selfcheck test-links coverage clean

all: $(BUILD)/Vremodulator_harness

$(BUILD)/Vremodulator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/Vremodulator_harness
	cd $(BUILD) && ./Vremodulator_harness full

# Every link's pilot sequences and scrambler seed, outside CI
test-links:
	status=0; for link in 0 1 2 3; do $(MAKE) --no-print-directory TB_LINK=$$link test || status=1; done; exit $$status

# PLANTED FAULT
# The harness flips one output bit now and then, and the run must fail.
FAULT_BUILD := $(ROOT)/build/unit/remodulator/planted
$(FAULT_BUILD)/Vremodulator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(FAULT_BUILD)
	verilator $(VERILATOR_FLAGS) -DPLANT_FAULT --Mdir $(FAULT_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(FAULT_BUILD)/build.log 2>&1 || { tail -30 $(FAULT_BUILD)/build.log; exit 1; }

selfcheck: $(FAULT_BUILD)/Vremodulator_harness
	cd $(FAULT_BUILD) && if ./Vremodulator_harness coverage > run.log 2>&1; then \
	  echo "FAIL planted fault not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^FAIL bitexact" run.log || { echo "FAIL planted fault missed by the model comparison"; exit 1; }; \
	  echo "PASS planted fault detected"

# LINE COVERAGE
$(COVERAGE_BUILD)/Vremodulator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(COVERAGE_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -30 $(COVERAGE_BUILD)/build.log; exit 1; }

coverage: $(COVERAGE_BUILD)/Vremodulator_harness
	cd $(COVERAGE_BUILD) && ./Vremodulator_harness coverage > run.log 2>&1; status=$$?; \
	  grep "^FAIL" run.log; tail -1 run.log; exit $$status
	verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $(COVERAGE_BUILD)/coverage.dat
	awk -v files="$(UNIT_RTL)" -f line_coverage.awk $(COVERAGE_BUILD)/coverage.info

clean:
	rm -rf $(ROOT)/build/unit/remodulator
