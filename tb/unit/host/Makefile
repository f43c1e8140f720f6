ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/host

PACKAGES := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/host/register_map_pkg.sv $(ROOT)/rtl/host/host_pkg.sv
CROSSINGS := $(addprefix $(ROOT)/rtl/common/,cdc_sync.sv cdc_pulse.sv cdc_handshake.sv cdc_event.sv)
HOST := $(addprefix $(ROOT)/rtl/host/,config_shadow.sv counter_bank.sv spi_slave.sv clock_monitor.sv \
          reset_sequencer.sv register_file.sv status_leds.sv snapshot.sv mdio_master.sv host_interface.sv)
HOLDS := $(addprefix $(ROOT)/rtl/top/,reset_synchronizer.sv reset_tree.sv)
SOURCES := $(PACKAGES) $(CROSSINGS) $(HOST) $(HOLDS)
TESTBENCH := tb_host_unit.sv $(ROOT)/tb/top/spi_master.svh $(ROOT)/tb/top/sim_main.cpp

VERILATOR_FLAGS := --cc --exe --build -j 8 --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -I$(ROOT)/tb/top -CFLAGS "-O2 -DTB_TOP=Vtb_host_unit -DTB_HEADER='\"Vtb_host_unit.h\"'"

.PHONY: all sim sim-long clean

all: sim

$(BUILD)/Vtb_host_unit: $(SOURCES) $(TESTBENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(SOURCES) tb_host_unit.sv $(ROOT)/tb/top/sim_main.cpp \
	  --top-module tb_host_unit -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_host_unit > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vtb_host_unit
	cd $(BUILD) && ./Vtb_host_unit $(PLUSARGS)

# The LED time-outs of 21 to 42 ms add about ten minutes of simulation.
sim-long: $(BUILD)/Vtb_host_unit
	cd $(BUILD) && ./Vtb_host_unit +leds $(PLUSARGS)

clean:
	rm -rf $(BUILD)

# LINE COVERAGE
COVERAGE_BUILD := $(BUILD)/coverage

$(COVERAGE_BUILD)/Vtb_host_unit: $(SOURCES) $(TESTBENCH)
	mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line $(SOURCES) tb_host_unit.sv $(ROOT)/tb/top/sim_main.cpp --top-module tb_host_unit \
	  -Mdir $(COVERAGE_BUILD)/obj -o $@ > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -40 $(COVERAGE_BUILD)/build.log; exit 1; }

.PHONY: coverage
coverage: $(COVERAGE_BUILD)/Vtb_host_unit
	cd $(COVERAGE_BUILD) && rm -f coverage.dat && ./Vtb_host_unit > run.log 2>&1; status=$$?; grep "^FAIL" run.log; tail -1 run.log; \
	  test -s coverage.dat && exit $$status
