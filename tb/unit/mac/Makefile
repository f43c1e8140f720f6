ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/mac
MODEL := $(BUILD)/model

SOURCES := $(ROOT)/tb/sim_prims/ODDRX1F.sv $(addprefix $(ROOT)/rtl/,common/fsic_pkg.sv mac/crc32_pkg.sv \
             mac/rgmii_tx.sv mac/mac_tx_core.sv mac/eth_mac_tx.sv)
TESTBENCH := tb_mac_unit.sv $(ROOT)/tb/top/tb_model.cpp $(ROOT)/tb/top/sim_main.cpp

VERILATOR_FLAGS := --cc --exe --build -j 8 --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -CFLAGS "-O2 -I$(ROOT)/model/include -DTB_TOP=Vtb_mac_unit -DTB_HEADER='\"Vtb_mac_unit.h\"'" \
  -LDFLAGS "$(MODEL)/libfsic.a"

.PHONY: all sim clean

all: sim evidence

$(MODEL)/libfsic.a:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $@ > /dev/null

$(BUILD)/Vtb_mac_unit: $(SOURCES) $(TESTBENCH) $(MODEL)/libfsic.a
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(SOURCES) $(TESTBENCH) --top-module tb_mac_unit -Mdir $(BUILD)/obj \
	  -o $@ > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vtb_mac_unit
	cd $(BUILD) && ./Vtb_mac_unit $(PLUSARGS)

clean:
	rm -rf $(BUILD)

# The PHY hold check must fail when the MAC is not told of the hold.
.PHONY: evidence
evidence: $(BUILD)/Vtb_mac_unit
	cd $(BUILD) && { ./Vtb_mac_unit +phy_hold_ignored > evidence.log 2>&1 || true; } \
	  && grep -q "^FAIL .*no datagram starts while the PHY is held" evidence.log \
	  && echo "evidence.log caught: $$(grep -m1 '^FAIL .*no datagram starts' evidence.log)"

# LINE COVERAGE
COVERAGE_BUILD := $(BUILD)/coverage

$(COVERAGE_BUILD)/Vtb_mac_unit: $(SOURCES) $(TESTBENCH) $(MODEL)/libfsic.a
	mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line $(SOURCES) $(TESTBENCH) --top-module tb_mac_unit \
	  -Mdir $(COVERAGE_BUILD)/obj -o $@ > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -40 $(COVERAGE_BUILD)/build.log; exit 1; }

.PHONY: coverage
coverage: $(COVERAGE_BUILD)/Vtb_mac_unit
	cd $(COVERAGE_BUILD) && rm -f coverage.dat && ./Vtb_mac_unit > run.log 2>&1; status=$$?; grep "^FAIL" run.log; tail -1 run.log; \
	  test -s coverage.dat && exit $$status
