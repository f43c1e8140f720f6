ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/frontend

SOURCES := $(addprefix $(ROOT)/tb/sim_prims/,DELAYF.sv IDDRX1F.sv DCCA.sv EHXPLLL.sv) \
  $(addprefix $(ROOT)/rtl/,common/fsic_pkg.sv common/cdc_sync.sv common/delay_stepper.sv frontend/adc_capture.sv frontend/sample_fifo.sv \
    frontend/iq_correction.sv top/reset_synchronizer.sv top/clocks.sv)
TESTBENCH := tb_frontend_unit.sv $(ROOT)/tb/top/sim_main.cpp

VERILATOR_FLAGS := --cc --exe --build -j 3 --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
  -CFLAGS "-O2 -DTB_TOP=Vtb_frontend_unit -DTB_HEADER='\"Vtb_frontend_unit.h\"'"

.PHONY: all sim evidence coverage clean

all: sim evidence

$(BUILD)/Vtb_frontend_unit: $(SOURCES) $(TESTBENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(SOURCES) $(TESTBENCH) --top-module tb_frontend_unit -Mdir $(BUILD)/obj \
	  -o $@ > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vtb_frontend_unit
	cd $(BUILD) && ./Vtb_frontend_unit $(PLUSARGS)

# DCO DELAY EVIDENCE
# Each bad input must fail its check: clean data edges, a DCO delay that never leaves zero and a move of no steps.
# A miss prints a FAIL line, so that it counts even when the main run has a known failure.
DCO_EVIDENCE_RUNS := eye:+dco_eye_ns=0 ignored:+dco_delay_ignored move:+dco_move_steps=0
DCO_EVIDENCE_CHECKS := "eye:leaves the capture off centre" \
  "ignored:gives clean words on every lane" \
  "ignored:the DCO delay holds 127 steps" \
  "move:leaves alignment while the DCO delay moves"

evidence: $(BUILD)/Vtb_frontend_unit
	cd $(BUILD) && for run in $(DCO_EVIDENCE_RUNS); do \
	    ./Vtb_frontend_unit $${run#*:} > evidence_$${run%%:*}.log 2>&1 || true; \
	  done
	cd $(BUILD) && status=0; for entry in $(DCO_EVIDENCE_CHECKS); do \
	    log=evidence_$${entry%%:*}.log; name=$${entry#*:}; \
	    if grep -q "^FAIL .*$$name" $$log; then echo "$$log caught: $$(grep -m1 "^FAIL .*$$name" $$log)"; \
	    else echo "FAIL DCO delay evidence: $$log does not fail '$$name'"; status=1; fi; \
	  done; exit $$status

# LINE COVERAGE
COVERAGE_BUILD := $(BUILD)/coverage

$(COVERAGE_BUILD)/Vtb_frontend_unit: $(SOURCES) $(TESTBENCH)
	mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line $(SOURCES) $(TESTBENCH) --top-module tb_frontend_unit \
	  -Mdir $(COVERAGE_BUILD)/obj -o $@ > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -40 $(COVERAGE_BUILD)/build.log; exit 1; }

coverage: $(COVERAGE_BUILD)/Vtb_frontend_unit
	cd $(COVERAGE_BUILD) && rm -f coverage.dat && ./Vtb_frontend_unit > run.log 2>&1; status=$$?; grep "^FAIL" run.log; tail -1 run.log; \
	  test -s coverage.dat && exit $$status

clean:
	rm -rf $(BUILD)
