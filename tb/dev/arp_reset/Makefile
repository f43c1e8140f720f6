ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/dev/arp_reset

SOURCES := $(addprefix $(ROOT)/rtl/,common/fsic_pkg.sv host/register_map_pkg.sv host/host_pkg.sv mac/crc32_pkg.sv \
  common/cdc_sync.sv common/cdc_handshake.sv host/config_shadow.sv top/reset_synchronizer.sv mac/mac_tx_core.sv)

.PHONY: all sim evidence clean

all: sim

$(BUILD)/Vtb_arp_reset: $(SOURCES) tb_arp_reset.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_arp_reset \
	  $(SOURCES) tb_arp_reset.sv -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_arp_reset > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vtb_arp_reset
	cd $(BUILD) && ./Vtb_arp_reset

# The MAC on the plain eth_tx reset must answer with the reset addresses, or the check proves nothing.
evidence: $(SOURCES) tb_arp_reset.sv
	mkdir -p $(BUILD)/evidence
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_arp_reset \
	  -DWITHOUT_HOLD $(SOURCES) tb_arp_reset.sv -Mdir $(BUILD)/evidence/obj -o $(BUILD)/evidence/Vtb_arp_reset \
	  > $(BUILD)/evidence/build.log 2>&1 || { tail -40 $(BUILD)/evidence/build.log; exit 1; }
	cd $(BUILD)/evidence && ./Vtb_arp_reset > run.log 2>&1; status=$$?; sed 's/^/evidence run: /' run.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL .*after an eth_tx reset carries MAC_SOURCE" run.log \
	     && grep -q "FAIL .*after an eth_tx reset carries IP_SOURCE" run.log; then \
	    echo "evidence: without the hold the reply carries the reset addresses"; \
	  else echo "problem: without the hold the check did not fail on both addresses"; exit 1; fi

clean:
	rm -rf $(BUILD)
