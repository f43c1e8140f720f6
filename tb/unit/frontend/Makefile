ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/frontend

SOURCES := $(ROOT)/tb/sim_prims/DELAYF.sv $(ROOT)/tb/sim_prims/IDDRX1F.sv \
  $(addprefix $(ROOT)/rtl/,common/fsic_pkg.sv common/cdc_sync.sv common/delay_stepper.sv frontend/adc_capture.sv frontend/sample_fifo.sv \
    frontend/iq_correction.sv)
TESTBENCH := tb_frontend_unit.sv $(ROOT)/tb/top/sim_main.cpp

VERILATOR_FLAGS := --cc --exe --build -j 3 --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
  -CFLAGS "-O2 -DTB_TOP=Vtb_frontend_unit -DTB_HEADER='\"Vtb_frontend_unit.h\"'"

.PHONY: all sim coverage clean

all: sim

$(BUILD)/Vtb_frontend_unit: $(SOURCES) $(TESTBENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(SOURCES) $(TESTBENCH) --top-module tb_frontend_unit -Mdir $(BUILD)/obj \
	  -o $@ > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vtb_frontend_unit
	cd $(BUILD) && ./Vtb_frontend_unit $(PLUSARGS)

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
