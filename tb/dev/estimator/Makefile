ROOT := ../../..
BUILD := $(ROOT)/build/estimator
RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/estimator/estimator_bias_pkg.sv \
       $(ROOT)/rtl/estimator/estimator_popcount.sv $(ROOT)/rtl/estimator/estimator_cordic.sv \
       $(ROOT)/rtl/estimator/estimator.sv
MODEL := $(ROOT)/model/src/estimator.cpp
SEEDS := 1 2 3 4
GRADE ?= 8
PNR := $(BUILD)/grade$(GRADE)
PNR_OPTIONS ?=

.PHONY: all test rate delay-rate test-fused model lint synth pnr fanout clean

all: test

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module estimator $(RTL)
	python3 $(ROOT)/tools/gen_estimator_microcode.py --check

PROBE := $(ROOT)/tb/unit/estimator/track_step_probe.sv

# The Doppler-rate and delay-rate cases run from builds of their own, so that CI can run them side by side.
HARNESS_BUILDS := sim sim_rate sim_delay

$(HARNESS_BUILDS:%=$(BUILD)/%/Vestimator_harness): $(BUILD)/%/Vestimator_harness: $(RTL) estimator_harness.sv harness.cpp $(MODEL) $(PROBE)
	mkdir -p $(BUILD)/$*
	verilator --cc --exe --build -O2 -j 4 --assert -DESTIMATOR_EVENT_COUNT -Wno-fatal --top-module estimator_harness \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath $(ROOT))/model/include" \
	  --Mdir $(BUILD)/$* -o Vestimator_harness $(RTL) $(PROBE) estimator_harness.sv harness.cpp $(abspath $(MODEL))

test: $(BUILD)/sim/Vestimator_harness
	$(BUILD)/sim/Vestimator_harness

# The same comparison with the carry-cell adders that synthesis builds under FSIC_FUSED_CARRY.
$(BUILD)/sim_fused/Vestimator_harness: $(RTL) estimator_harness.sv harness.cpp CCU2C.sv $(MODEL) $(PROBE)
	mkdir -p $(BUILD)/sim_fused
	verilator --cc --exe --build -O2 -j 4 --assert -DESTIMATOR_EVENT_COUNT -Wno-fatal --top-module estimator_harness -DFSIC_FUSED_CARRY \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath $(ROOT))/model/include" \
	  --Mdir $(BUILD)/sim_fused -o Vestimator_harness CCU2C.sv $(RTL) $(PROBE) estimator_harness.sv harness.cpp $(abspath $(MODEL))

# Doppler-rate and delay-rate cases from their case files
rate: $(BUILD)/sim_rate/Vestimator_harness
	$(BUILD)/sim_rate/Vestimator_harness --cases $(ROOT)/tests/cases/estimator_rate_dev.txt

delay-rate: $(BUILD)/sim_delay/Vestimator_harness
	$(BUILD)/sim_delay/Vestimator_harness --delay-cases $(ROOT)/tests/cases/estimator_delay_rate_dev.txt

test-fused: $(BUILD)/sim_fused/Vestimator_harness
	$(BUILD)/sim_fused/Vestimator_harness

model:
	mkdir -p $(BUILD)
	g++ -O2 -std=c++17 -Wall -Wextra -DMODEL_ONLY -I$(ROOT)/model/include harness.cpp $(MODEL) -o $(BUILD)/harness_model
	$(BUILD)/harness_model

synth: $(BUILD)/estimator.json

$(BUILD)/estimator.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -D FSIC_FUSED_CARRY \
	  $(ROOT)/tb/dev/remod/ccu2c_stub.sv --blackboxed-module CCU2C $(RTL) --top estimator; synth_ecp5 -nowidelut -top estimator -json $(BUILD)/estimator.json; stat"

pnr: $(BUILD)/estimator.json
	mkdir -p $(PNR)
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --placer static --freq 107 \
	    --seed $$seed --json $(BUILD)/estimator.json --report $(PNR)/pnr_$$seed.json $(PNR_OPTIONS) \
	    > $(PNR)/pnr_$$seed.log 2>&1 & \
	done; wait
	python3 ooc_report.py $(PNR) $(SEEDS)

# Fan-out nets of the event registers, on the same placements as pnr.
fanout: $(BUILD)/estimator.json
	mkdir -p $(PNR)
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --placer static --freq 107 \
	    --seed $$seed --json $(BUILD)/estimator.json --post-route event_fanout.py \
	    > $(PNR)/fanout_$$seed.log 2>&1 & \
	done; wait
	for seed in $(SEEDS); do echo "seed $$seed"; grep "Max frequency" $(PNR)/fanout_$$seed.log | tail -1; \
	  grep "event fan-out" $(PNR)/fanout_$$seed.log \
	  || { echo "seed $$seed: no fan-out lines in $(PNR)/fanout_$$seed.log"; exit 1; }; done

clean:
	rm -rf $(BUILD)
