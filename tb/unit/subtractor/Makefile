ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/subtractor
COVERAGE_BUILD := $(BUILD)/coverage

RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/remod/remod_fused_adder.sv \
       $(ROOT)/rtl/subtractor/residual_subtractor.sv
UNIT_RTL := $(ROOT)/rtl/subtractor/residual_subtractor.sv $(ROOT)/rtl/remod/remod_fused_adder.sv
MODEL := $(ROOT)/model/src/subtractor.cpp
TESTBENCH := subtractor_harness.sv subtractor_tb.cpp

VERILATOR_FLAGS := --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module subtractor_harness -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include"

.PHONY: all test selfcheck coverage clean

all: $(BUILD)/Vsubtractor_harness

$(BUILD)/Vsubtractor_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/Vsubtractor_harness
	cd $(BUILD) && ./Vsubtractor_harness full

# PLANTED FAULT
# The harness flips one output bit now and then, and the run must fail.
FAULT_BUILD := $(ROOT)/build/unit/subtractor/planted
$(FAULT_BUILD)/Vsubtractor_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(FAULT_BUILD)
	verilator $(VERILATOR_FLAGS) -DPLANT_FAULT --Mdir $(FAULT_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(FAULT_BUILD)/build.log 2>&1 || { tail -30 $(FAULT_BUILD)/build.log; exit 1; }

selfcheck: $(FAULT_BUILD)/Vsubtractor_harness
	cd $(FAULT_BUILD) && if ./Vsubtractor_harness coverage > run.log 2>&1; then \
	  echo "FAIL planted fault not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^FAIL bitexact" run.log || { echo "FAIL planted fault missed by the model comparison"; exit 1; }; \
	  echo "PASS planted fault detected"

# LINE COVERAGE
$(COVERAGE_BUILD)/Vsubtractor_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(COVERAGE_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -30 $(COVERAGE_BUILD)/build.log; exit 1; }

coverage: $(COVERAGE_BUILD)/Vsubtractor_harness
	cd $(COVERAGE_BUILD) && ./Vsubtractor_harness coverage > run.log 2>&1; status=$$?; \
	  grep "^FAIL" run.log; tail -1 run.log; exit $$status
	verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $(COVERAGE_BUILD)/coverage.dat
	awk -v files="$(UNIT_RTL)" -f line_coverage.awk $(COVERAGE_BUILD)/coverage.info

clean:
	rm -rf $(BUILD)
