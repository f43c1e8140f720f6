SHELL := /bin/bash
BUILD := build
PACKAGES := $(shell find rtl -name '*_pkg.sv' | sort)
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(shell find rtl -name '*.sv' | sort))
SIM_PRIMS := $(wildcard tb/sim_prims/*.sv)
STAGE := python3 flow/stage.py

GRADE ?= 8
SEED ?= $(shell cat flow/seed.txt)
SEEDS ?= $(SEED) 2 3 4

.PHONY: ci test lint model cmodel cmodel-test synth pack pnr pnr-seeds release generated

# CI ENTRY
ci test:
	python3 flow/run_checks.py

# GENERATED FILES
generated:
	flow/check_generated.sh

# LINT
lint:
	verilator --lint-only -Wall --top-module fusilier_top flow/lint_waivers.vlt $(SIM_PRIMS) $(RTL)

# C++ MODEL
cmodel:
	$(MAKE) -C model

cmodel-test:
	$(MAKE) -C model test

# PROTOCOL MODEL CHECK, OUTSIDE CI
model:
	command -v rumur > /dev/null || apt-get install -y -qq rumur
	$(MAKE) -C tb/dev/linklayer model

# SYNTHESIS
$(BUILD)/synth/fusilier.json: $(RTL) flow/synth.sh flow/ccu2c_fold.v flow/check_ccu2c_fold.py
	$(STAGE) --name synth --in $(RTL) flow/synth.sh tb/dev/remod/ccu2c_stub.sv flow/ccu2c_fold.v flow/check_ccu2c_fold.py --out $@ -- flow/synth.sh $(BUILD)/synth $(RTL)

synth: $(BUILD)/synth/fusilier.json
	grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IDDRX1F|ODDRX1F|DELAYF|CCU2C" $(BUILD)/synth/utilization.txt | tail -12

pack: $(BUILD)/synth/fusilier.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $< --lpf constraints/fusilier.lpf \
	  --pack-only --report $(BUILD)/pack/report.json -l $(BUILD)/pack/nextpnr.log > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/pack/nextpnr.log; exit 1; }
	python3 flow/check_pack.py $(BUILD)/pack/report.json

# FULL-SIZE PLACE AND ROUTE, OUTSIDE CI
pnr: $(BUILD)/synth/fusilier.json
	flow/pnr.sh $< $(GRADE) $(SEED) $(BUILD)/pnr/grade$(GRADE)_seed$(SEED)

pnr-seeds: $(BUILD)/synth/fusilier.json
	mkdir -p $(BUILD)/pnr; for seed in $(SEEDS); do \
	  flow/pnr.sh $< $(GRADE) $$seed $(BUILD)/pnr/grade$(GRADE)_seed$$seed > $(BUILD)/pnr/grade$(GRADE)_seed$$seed.out 2>&1 & \
	done; wait; \
	for seed in $(SEEDS); do tail -1 $(BUILD)/pnr/grade$(GRADE)_seed$$seed.out; done; \
	python3 flow/summarize_seeds.py $(GRADE) $(SEEDS)
include flow/release.mk
