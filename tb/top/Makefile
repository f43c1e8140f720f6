SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top_tb
MODEL := $(BUILD)/model/units

FIRST_PACKAGES := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv
PACKAGES := $(FIRST_PACKAGES) $(filter-out $(FIRST_PACKAGES),$(shell find $(ROOT)/rtl -name '*_pkg.sv' | sort))
RTL := $(filter-out %_pkg.sv,$(shell find $(ROOT)/rtl -name '*.sv' | sort))
SIM_PRIMS := $(wildcard $(ROOT)/tb/sim_prims/*.sv)
TESTBENCH := tb_top.sv spi_master.svh tb_model.cpp sim_main.cpp

VERILATOR_FLAGS := --cc --exe --build -j 8 --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -I$(ROOT)/tb/top -CFLAGS "-O2 -I$(ROOT)/model/include -DTB_TOP=Vtb_top -DTB_HEADER='\"Vtb_top.h\"'" \
  -LDFLAGS "$(MODEL)/libfsic.a"

CASE ?= ci_clean
RUN_DIR := $(BUILD)/run/$(CASE)
CASE_DIR := $(BUILD)/cases/$(CASE)
SIM := $(BUILD)/sim/Vtb_top

.PHONY: all ci full ci_short dco_gap coverage coverage-run clean

all: ci

# MODEL AND EXPECTED DATAGRAMS
$(MODEL)/libfsic.a $(MODEL)/fsic_channel $(MODEL)/fsic_receiver:
	$(MAKE) -C $(ROOT)/model UNITS=1 BUILD=$(MODEL) > /dev/null

$(BUILD)/cases/%/datagrams.txt: $(ROOT)/tests/cases/%.txt $(MODEL)/fsic_channel $(MODEL)/fsic_receiver
	mkdir -p $(dir $@)
	$(MODEL)/fsic_channel --scenario $< --out $(dir $@) > $(dir $@)channel.log
	$(MODEL)/fsic_receiver --scenario $< --receiver units --out $(dir $@) > $(dir $@)receiver.log

# TESTBENCH BUILDS
$(SIM): $(PACKAGES) $(RTL) $(SIM_PRIMS) $(TESTBENCH) $(MODEL)/libfsic.a
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(SIM_PRIMS) $(PACKAGES) $(RTL) tb_top.sv tb_model.cpp sim_main.cpp \
	  --top-module tb_top -Mdir $(dir $@)obj -o $@ > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

$(BUILD)/coverage/Vtb_top: $(PACKAGES) $(RTL) $(SIM_PRIMS) $(TESTBENCH) $(MODEL)/libfsic.a
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --coverage-line $(SIM_PRIMS) $(PACKAGES) $(RTL) tb_top.sv tb_model.cpp sim_main.cpp \
	  --top-module tb_top -Mdir $(dir $@)obj -o $@ > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

# RUNS
# The first run stops once the sample FIFO has taken its first sample, which names the driver sample that must
# carry composite sample 0. The second run is identical up to that point, so index 0 is composite sample 0.
CASE_ARGS = +case=$(CASE_DIR) +adc_samples=$$(awk '/^samples/ {print $$2}' $(CASE_DIR)/channel.txt) \
  +slots=$$(awk '$$1 == "slots" {print $$2}' $(ROOT)/tests/cases/$(CASE).txt)

define run_case
	mkdir -p $(RUN_DIR)
	cd $(RUN_DIR) && $(1) $(CASE_ARGS) $(2) > find_start.log
	cd $(RUN_DIR) && set -o pipefail && $(1) $(CASE_ARGS) +adc_start=$$(cat adc_start.txt) $(2) $(3) | tee run.log \
	  | grep -v '^\['
endef

ci: $(SIM) $(CASE_DIR)/datagrams.txt
	mkdir -p $(RUN_DIR)
	python3 $(ROOT)/tb/top/pick_error.py $(CASE_DIR) > $(RUN_DIR)/error_args.txt
	$(call run_case,$(SIM),,$$(cat error_args.txt) +dsp_reset_after=5 +run_us=4150)

full: $(SIM) $(CASE_DIR)/datagrams.txt
	$(call run_case,$(SIM),,+run_us=4600)

ci_short:
	$(MAKE) full CASE=ci_short

dco_gap: $(SIM) $(CASE_DIR)/datagrams.txt
	$(call run_case,$(SIM),+dco_gap_at_us=1000,+run_us=1500)

# The coverage figures are printed even when a check of the run fails, and the target keeps that failure.
coverage: $(BUILD)/coverage/Vtb_top $(CASE_DIR)/datagrams.txt
	rm -f $(BUILD)/coverage/coverage.dat
	status=0; $(MAKE) --no-print-directory coverage-run RUN_DIR=$(BUILD)/coverage/run || status=$$?; \
	  python3 coverage_by_unit.py $(BUILD)/coverage/coverage.dat && exit $$status

coverage-run:
	mkdir -p $(RUN_DIR)
	python3 $(ROOT)/tb/top/pick_error.py $(CASE_DIR) > $(RUN_DIR)/error_args.txt
	$(call run_case,env TB_COVERAGE_FILE=$(BUILD)/coverage/coverage.dat $(BUILD)/coverage/Vtb_top,,\
	  $$(cat error_args.txt) +dsp_reset_after=5 +run_us=4150)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/coverage $(BUILD)/run
