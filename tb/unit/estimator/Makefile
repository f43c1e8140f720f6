ROOT := $(abspath ../../..)
TB_LINK ?= 0
BUILD := $(ROOT)/build/unit/estimator/link$(TB_LINK)
COVERAGE_BUILD := $(ROOT)/build/unit/estimator/coverage

RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/estimator/estimator_bias_pkg.sv \
       $(ROOT)/rtl/estimator/estimator_popcount.sv $(ROOT)/rtl/estimator/estimator_cordic.sv \
       $(ROOT)/rtl/estimator/estimator.sv
UNIT_RTL := $(ROOT)/rtl/estimator/estimator.sv $(ROOT)/rtl/estimator/estimator_cordic.sv \
            $(ROOT)/rtl/estimator/estimator_popcount.sv
MODEL := $(addprefix $(ROOT)/model/src/,estimator.cpp channel.cpp frame.cpp scrambler.cpp crc.cpp scenario.cpp adc.cpp records.cpp)
TESTBENCH := track_step_probe.sv estimator_harness.sv estimator_tb.cpp

VERILATOR_FLAGS = --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module estimator_harness -GLINK=$(TB_LINK) \
  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DTB_LINK=$(TB_LINK) -DTB_CASES=\\\"$(ROOT)/tests/cases\\\""

.PHONY: all test rate rate-faults selfcheck event-fault coverage clean

all: $(BUILD)/Vestimator_harness

$(BUILD)/Vestimator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/Vestimator_harness
	cd $(BUILD) && ./Vestimator_harness

# The rate cases build apart, so that CI can run them beside test.
RATE_BUILD := $(ROOT)/build/unit/estimator/rate
$(RATE_BUILD)/Vestimator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(RATE_BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(RATE_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(RATE_BUILD)/build.log 2>&1 || { tail -30 $(RATE_BUILD)/build.log; exit 1; }

rate: $(RATE_BUILD)/Vestimator_harness
	cd $(RATE_BUILD) && ./Vestimator_harness rate

# PLANTED FAULT
# The harness flips one output bit now and then, and the run must fail.
FAULT_BUILD := $(ROOT)/build/unit/estimator/planted
$(FAULT_BUILD)/Vestimator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(FAULT_BUILD)
	verilator $(VERILATOR_FLAGS) -DPLANT_FAULT --Mdir $(FAULT_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(FAULT_BUILD)/build.log 2>&1 || { tail -30 $(FAULT_BUILD)/build.log; exit 1; }

selfcheck: $(FAULT_BUILD)/Vestimator_harness
	cd $(FAULT_BUILD) && if ./Vestimator_harness > run.log 2>&1; then \
	  echo "FAIL planted fault not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^FAIL bitexact" run.log || { echo "FAIL planted fault missed by the model comparison"; exit 1; }; \
	  echo "PASS planted fault detected"

# EVENT FAULT
# A copy of the RTL whose track event also waits out the two cycles after a halt must fail the check
# that a due step is taken at the first pass 2 strobe after the halt.
EVENT_BUILD := $(ROOT)/build/unit/estimator/event_fault
EVENT_RTL := $(filter-out %/estimator.sv,$(RTL)) $(EVENT_BUILD)/estimator.sv

$(EVENT_BUILD)/estimator.sv: $(ROOT)/rtl/estimator/estimator.sv Makefile
	@mkdir -p $(@D)
	sed -e 's/mode >= WAIT \&\& !busy;/mode >= WAIT \&\& !busy \&\& !(|halted);/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL event fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(EVENT_BUILD)/Vestimator_harness: $(EVENT_RTL) $(MODEL) $(TESTBENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(EVENT_BUILD)/obj -o $@ $(EVENT_RTL) $(TESTBENCH) $(MODEL) \
	  > $(EVENT_BUILD)/build.log 2>&1 || { tail -30 $(EVENT_BUILD)/build.log; exit 1; }

event-fault: $(EVENT_BUILD)/Vestimator_harness
	cd $(EVENT_BUILD) && if ./Vestimator_harness > run.log 2>&1; then \
	  echo "FAIL event fault not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^FAIL track event at the first strobe after a halt" run.log || \
	  { echo "FAIL event fault missed by the halt check"; exit 1; }; \
	  echo "PASS event fault detected"

# RATE FAULTS
# Scratch copies of the model, one line each: the rate left out of the stage 1 record phase, the
# rate left out of the predicted frequency, and a track start that keeps the rate of the lost track.
RATE_FAULTS := $(ROOT)/build/unit/estimator/rate_faults
RATE_FAULT_MODEL := $(filter-out %/estimator.cpp,$(MODEL))

$(RATE_FAULTS)/extrapolation/estimator.cpp: $(ROOT)/model/src/estimator.cpp Makefile
	@mkdir -p $(@D)
	sed -e 's/const uint32_t rate_phase = theta_ + uint32_t(rate_ >> 5);/const uint32_t rate_phase = theta_;/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL extrapolation fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(RATE_FAULTS)/prediction/estimator.cpp: $(ROOT)/model/src/estimator.cpp Makefile
	@mkdir -p $(@D)
	sed -e 's/^\(  *\)freq_ += rate_;/\1freq_ += 0;/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL prediction fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(RATE_FAULTS)/track_start/estimator.cpp: $(ROOT)/model/src/estimator.cpp Makefile
	@mkdir -p $(@D)
	sed -e '/never carried into a new one/,/rate_ = 0;/ s/rate_ = 0;/rate_ = rate_;/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL track start fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(RATE_FAULTS)/%/Vestimator_harness: $(RATE_FAULTS)/%/estimator.cpp $(RTL) $(MODEL) $(TESTBENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o $@ $(RTL) $(TESTBENCH) $(RATE_FAULT_MODEL) $< \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Each copy must fail its named check in the case given.
comma := ,
define rate_fault
	@cd $(RATE_FAULTS)/$(1) && if ./Vestimator_harness rate --case "$(2)" > run.log 2>&1; then \
	  echo "FAIL $(1) fault not detected"; exit 1; fi; grep "^FAIL" run.log | cut -c1-160; \
	  grep -q "^FAIL $(3)" run.log || { echo "FAIL $(1) fault missed by: $(3)"; exit 1; }; \
	  echo "PASS $(1) fault detected"
endef

rate-faults: $(foreach fault,extrapolation prediction track_start,$(RATE_FAULTS)/$(fault)/Vestimator_harness)
	$(call rate_fault,extrapolation,ramp +5$(comma)000 Hz/s,bitexact param )
	$(call rate_fault,prediction,ramp +3$(comma)000 Hz/s,ramp +3$(comma)000 Hz/s (model): rate within 3 sigma)
	$(call rate_fault,track_start,fade and second acquisition under a ramp,fade and second acquisition under a ramp (model): first record of a track without rate)

# LINE COVERAGE
$(COVERAGE_BUILD)/Vestimator_harness: $(RTL) $(MODEL) $(TESTBENCH)
	@mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(COVERAGE_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -30 $(COVERAGE_BUILD)/build.log; exit 1; }

coverage: $(COVERAGE_BUILD)/Vestimator_harness
	cd $(COVERAGE_BUILD) && rm -f coverage_*.dat && ./Vestimator_harness > run.log 2>&1; status=$$?; \
	  grep "^FAIL" run.log; tail -1 run.log; exit $$status
	verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $(COVERAGE_BUILD)/coverage_*.dat
	awk -v files="$(UNIT_RTL)" -f line_coverage.awk $(COVERAGE_BUILD)/coverage.info

clean:
	rm -rf $(ROOT)/build/unit/estimator
