ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/host
SEEDS := 1 2 3 4
GRADE ?= 8
PNR := $(BUILD)/grade$(GRADE)

PACKAGES := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/host/register_map_pkg.sv $(ROOT)/rtl/host/host_pkg.sv
CROSSINGS := $(addprefix $(ROOT)/rtl/common/,cdc_sync.sv cdc_pulse.sv cdc_handshake.sv cdc_event.sv)
HOST := $(addprefix $(ROOT)/rtl/host/,config_shadow.sv counter_bank.sv spi_slave.sv clock_monitor.sv \
          reset_sequencer.sv register_file.sv status_leds.sv snapshot.sv mdio_master.sv host_interface.sv)
SOURCES := $(PACKAGES) $(CROSSINGS) $(HOST)

.PHONY: all registers lint sim snapshot mdio pll synth crossings pnr timing clean

all: registers lint sim snapshot mdio pll crossings

registers:
	python3 $(ROOT)/tools/gen_registers.py --check

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module host_interface

# Verilator splits the long initial block of tb_host through a fork and loses its join, so
# function splitting is turned off for this build.
$(BUILD)/sim/Vtb_host: $(SOURCES) tb_reset_sync.sv tb_host.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wall -Wno-fatal -O2 --output-split-cfuncs 0 lint.vlt $(SOURCES) tb_reset_sync.sv tb_host.sv \
	  --top-module tb_host -Mdir $(BUILD)/sim -o Vtb_host

sim: $(BUILD)/sim/Vtb_host
	cd $(BUILD)/sim && ./Vtb_host

SNAPSHOT := $(PACKAGES) $(ROOT)/rtl/common/cdc_sync.sv $(ROOT)/rtl/host/snapshot.sv

$(BUILD)/snapshot_sim/Vtb_snapshot: $(SNAPSHOT) tb_reset_sync.sv tb_snapshot.sv
	mkdir -p $(BUILD)/snapshot_sim
	verilator --binary --timing -Wall -Wno-fatal -O2 lint.vlt $(SNAPSHOT) tb_reset_sync.sv tb_snapshot.sv \
	  --top-module tb_snapshot -Mdir $(BUILD)/snapshot_sim -o Vtb_snapshot > $(BUILD)/snapshot_sim.log 2>&1 \
	  || { tail -30 $(BUILD)/snapshot_sim.log; exit 1; }

snapshot: $(BUILD)/snapshot_sim/Vtb_snapshot
	cd $(BUILD)/snapshot_sim && ./Vtb_snapshot | tee run.log; grep -q "^[0-9]* passed, 0 failed" run.log

$(BUILD)/mdio_sim/Vtb_mdio: $(PACKAGES) $(ROOT)/rtl/host/mdio_master.sv tb_mdio.sv
	mkdir -p $(BUILD)/mdio_sim
	verilator --binary --timing -Wall -Wno-fatal -O2 lint.vlt $^ --top-module tb_mdio -Mdir $(BUILD)/mdio_sim -o Vtb_mdio \
	  > $(BUILD)/mdio_sim/build.log 2>&1 || { tail -20 $(BUILD)/mdio_sim/build.log; exit 1; }

mdio: $(BUILD)/mdio_sim/Vtb_mdio
	cd $(BUILD)/mdio_sim && ./Vtb_mdio

$(BUILD)/pll_sim/Vtb_pll_model: $(ROOT)/tb/sim_prims/EHXPLLL.sv tb_pll_model.sv
	mkdir -p $(BUILD)/pll_sim
	verilator --binary --timing -Wno-fatal -O2 --timescale 1ns/1fs $^ --top-module tb_pll_model \
	  -Mdir $(BUILD)/pll_sim -o Vtb_pll_model > $(BUILD)/pll_sim/build.log 2>&1 || { tail -20 $(BUILD)/pll_sim/build.log; exit 1; }

pll: $(BUILD)/pll_sim/Vtb_pll_model
	cd $(BUILD)/pll_sim && ./Vtb_pll_model $(PLUSARGS)

$(BUILD)/host_interface.json: $(SOURCES)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(SOURCES) --top host_interface; \
	  synth_ecp5 -nowidelut -top host_interface -json $@; tee -o $(BUILD)/synth_stat.txt stat"

synth: $(BUILD)/host_interface.json

crossings: $(BUILD)/host_interface.json
	python3 check_crossings.py $< host_interface

$(PNR)/pnr_seed%.json: $(BUILD)/host_interface.json clocks.py
	mkdir -p $(PNR)
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --placer static \
	  --json $< --pre-pack clocks.py --seed $* --report $@ -l $(PNR)/pnr_seed$*.log

pnr: $(foreach seed,$(SEEDS),$(PNR)/pnr_seed$(seed).json)

timing: pnr
	python3 check_timing.py $(foreach seed,$(SEEDS),$(PNR)/pnr_seed$(seed).json)

clean:
	rm -rf $(BUILD)
