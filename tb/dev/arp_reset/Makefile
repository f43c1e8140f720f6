ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/dev/arp_reset

SOURCES := $(addprefix $(ROOT)/rtl/,common/fsic_pkg.sv host/register_map_pkg.sv host/host_pkg.sv mac/crc32_pkg.sv \
  common/cdc_sync.sv common/cdc_handshake.sv host/config_shadow.sv mac/mac_tx_core.sv)

.PHONY: all sim clean

all: sim

$(BUILD)/Vtb_arp_reset: $(SOURCES) tb_arp_reset.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_arp_reset \
	  $(SOURCES) tb_arp_reset.sv -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_arp_reset > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vtb_arp_reset
	cd $(BUILD) && ./Vtb_arp_reset

clean:
	rm -rf $(BUILD)
