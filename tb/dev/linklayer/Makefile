ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/linklayer

RTL := $(ROOT)/rtl/common/fsic_pkg.sv \
       $(ROOT)/rtl/common/sequences_pkg.sv \
       $(ROOT)/rtl/mac/crc32_pkg.sv \
       $(ROOT)/rtl/deframer/deframer_buffer.sv \
       $(ROOT)/rtl/deframer/deframer.sv \
       $(ROOT)/rtl/mac/descriptor_arbiter.sv \
       $(ROOT)/rtl/mac/descriptor_fifo.sv \
       $(ROOT)/rtl/mac/descriptor_path.sv \
       $(ROOT)/rtl/mac/rgmii_tx.sv \
       $(ROOT)/rtl/common/delay_stepper.sv \
       $(ROOT)/rtl/mac/rgmii_rx.sv \
       $(ROOT)/rtl/mac/arp_receiver.sv \
       $(ROOT)/rtl/mac/eth_mac_rx.sv \
       $(ROOT)/rtl/mac/mac_tx_core.sv \
       $(ROOT)/rtl/mac/eth_mac_tx.sv \
       $(ROOT)/rtl/mac/link_layer.sv

SIM_PRIMS := ODDRX1F.sv IDDRX1F.sv DELAYF.sv
SCENARIOS := basic full slots sync dsp_reset eth_reset eth_reset_twice overflow arp
SEEDS     ?= 1 2 3 4
GRADE     ?= 8
PNR       := $(BUILD)/pnr/grade$(GRADE)
# Each clock at its rate plus a third
CLOCKS_deframer        := clk=107 clk_eth_tx=167
CLOCKS_mac_tx_core     := clk=167
CLOCKS_descriptor_path := clk_dsp=107 clk_eth_tx=167
CLOCKS_arp_receiver    := clk=167

VERILATOR_FLAGS := -Wall --assert --cc --exe --build -O2 --public-flat-rw -CFLAGS -O2 -CFLAGS -std=c++17 \
                   -CFLAGS -I$(ROOT)/model/include lint.vlt

.PHONY: all lint sim synth pnr model clean
all: lint sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(SIM_PRIMS) --top-module link_layer

$(BUILD)/sim/Vlink_layer: $(RTL) $(SIM_PRIMS) harness.cpp
	mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/sim --top-module link_layer \
	  $(RTL) $(SIM_PRIMS) harness.cpp -o Vlink_layer

# Short time-out so that a datagram can be cut in simulation
$(BUILD)/sim_timeout/Vlink_layer: $(RTL) $(SIM_PRIMS) harness.cpp
	mkdir -p $(BUILD)/sim_timeout
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/sim_timeout --top-module link_layer \
	  -GRESET_TIMEOUT_CYCLES=300 $(RTL) $(SIM_PRIMS) harness.cpp -o Vlink_layer

sim: $(BUILD)/sim/Vlink_layer $(BUILD)/sim_timeout/Vlink_layer
	status=0; \
	for scenario in $(SCENARIOS); do $(BUILD)/sim/Vlink_layer $$scenario || status=1; done; \
	$(BUILD)/sim/Vlink_layer known_answers $(ROOT)/tests/cases/known_answers.txt || status=1; \
	$(BUILD)/sim_timeout/Vlink_layer timeout || status=1; \
	exit $$status

$(BUILD)/synth/%.json: $(RTL)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/$*.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(RTL) --top $*; synth_ecp5 -nowidelut -top $* -json $@; stat"

synth: $(BUILD)/synth/deframer.json $(BUILD)/synth/mac_tx_core.json $(BUILD)/synth/descriptor_path.json \
       $(BUILD)/synth/arp_receiver.json $(BUILD)/synth/eth_mac_tx.json $(BUILD)/synth/eth_mac_rx.json \
       $(BUILD)/synth/link_layer.json

# One core per nextpnr run, so seeds run side by side. The ODDRX1F cells need real pads,
# so the MAC is timed without its RGMII cells.
pnr-%: $(BUILD)/synth/%.json
	mkdir -p $(PNR)
	python3 -c 'import sys; [print(f"ctx.addClock(\"{n}\", {f})") for n, f in (a.split("=") for a in sys.argv[1:])]' \
	  $(CLOCKS_$*) > $(PNR)/$*_clocks.py
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --placer static \
	    --json $< --pre-pack $(PNR)/$*_clocks.py --seed $$seed \
	    --report $(PNR)/$*_seed$$seed.json > $(PNR)/$*_seed$$seed.log 2>&1 & \
	done; wait
	python3 pnr_summary.py $(PNR) $* "$(CLOCKS_$*)" $(SEEDS)

pnr: pnr-deframer pnr-mac_tx_core pnr-descriptor_path pnr-arp_receiver

clean:
	rm -rf $(BUILD)/sim $(BUILD)/sim_timeout $(BUILD)/synth $(BUILD)/pnr $(BUILD)/model

# Ownership and flush protocol, checked with rumur outside CI
$(BUILD)/model/buffer_ownership: buffer_ownership.m
	mkdir -p $(BUILD)/model
	rumur buffer_ownership.m --output $(BUILD)/model/buffer_ownership.c
	cc -O2 -mcx16 $(BUILD)/model/buffer_ownership.c -o $@ -lpthread

model: $(BUILD)/model/buffer_ownership
	timeout 300 $(BUILD)/model/buffer_ownership
