SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top_tb
MODEL := $(BUILD)/model/units
FRAMEWORK := $(BUILD)/model/framework

FIRST_PACKAGES := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv
PACKAGES := $(FIRST_PACKAGES) $(filter-out $(FIRST_PACKAGES),$(shell find $(ROOT)/rtl -name '*_pkg.sv' | sort))
RTL := $(filter-out %_pkg.sv,$(shell find $(ROOT)/rtl -name '*.sv' | sort))
SIM_PRIMS := $(wildcard $(ROOT)/tb/sim_prims/*.sv)
TESTBENCH := tb_top.sv spi_master.svh tb_model.cpp tb_taps.cpp sim_main.cpp
MODEL_SOURCES := $(shell find $(ROOT)/model/src $(ROOT)/model/include $(ROOT)/model/tools -type f)

VERILATOR_FLAGS := --cc --exe --build -j 0 --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -I$(ROOT)/tb/top -CFLAGS "-O2 -I$(ROOT)/model/include -DTB_TOP=Vtb_top -DTB_HEADER='\"Vtb_top.h\"'" \
  -LDFLAGS "$(FRAMEWORK)/libfsic.a"

# Unless long functions are split, gcc spends six of the seven build minutes on the one function that
# updates most of the receiver. The split also cuts long testbench initial blocks into pieces, and a cut
# through a fork can lose its join, so a change that moves a fork wants its run compared with the last.
VERILATOR_FLAGS += --output-split-cfuncs 2000

SIM := $(BUILD)/sim/Vtb_top
COVERAGE_SIM := $(BUILD)/coverage/Vtb_top

# COVERAGE=1 runs any target below on the coverage build and keeps one coverage file per run.
ifeq ($(COVERAGE),1)
BINARY := $(COVERAGE_SIM)
RUNS := $(BUILD)/coverage/run
else
BINARY := $(SIM)
RUNS := $(BUILD)/run
endif

# Events that need the link to reacquire run on the long case, the port resets on the CI case.
EVENTS := capture_reset dsp_reset dco_stop dco_gap eth_tx_reset eth_rx_reset
capture_reset dsp_reset dco_stop dco_gap: EVENT_CASE := top_events
eth_tx_reset eth_rx_reset: EVENT_CASE := top_ci
CI_TARGETS := ci $(EVENTS) spi_timing
LONG_TARGETS := four_links pilot_only
DATA_TARGETS := data_links reference

.PHONY: all ci full four_links pilot_only $(EVENTS) spi_timing snapshot_smoke scenarios evidence coverage clean $(DATA_TARGETS)

all: ci

# MODEL AND EXPECTED DATAGRAMS
# The testbench links only the framework library, so a change of a unit model regenerates the expected
# datagrams without rebuilding the simulation.
UNIT_MODELS := demodulator demod_tables estimator estimator_bias remodulator remodulator_tables subtractor
FRAMEWORK_SOURCES := $(filter-out $(foreach unit,$(UNIT_MODELS),%/$(unit).cpp %/$(unit).hpp),$(MODEL_SOURCES))
SIM_SOURCES := $(PACKAGES) $(RTL) $(SIM_PRIMS) $(TESTBENCH) $(FRAMEWORK)/libfsic.a

# Targets started side by side share these files. Every build step therefore runs in a make of its own
# under one lock, which looks at the file again once it holds the lock and builds it only if still needed.
ifeq ($(LOCKED),1)

$(MODEL)/fsic_channel $(MODEL)/fsic_receiver &: $(MODEL_SOURCES)
	$(MAKE) -C $(ROOT)/model UNITS=1 BUILD=$(MODEL) > /dev/null

# The model leaves the library alone when no object changed, so it is touched to record the check.
$(FRAMEWORK)/libfsic.a: $(FRAMEWORK_SOURCES)
	$(MAKE) -C $(ROOT)/model UNITS=0 BUILD=$(FRAMEWORK) > /dev/null
	touch $@

$(BUILD)/cases/%/datagrams.txt: $(ROOT)/tests/cases/%.txt $(MODEL)/fsic_channel $(MODEL)/fsic_receiver
	mkdir -p $(dir $@)
	$(MODEL)/fsic_channel --scenario $< --out $(dir $@) > $(dir $@)channel.log
	rm -rf $(dir $@)ports
	$(MODEL)/fsic_receiver --scenario $< --receiver units --out $(dir $@) --ports $(dir $@)ports > $(dir $@)receiver.log

$(SIM): $(SIM_SOURCES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(SIM_PRIMS) $(PACKAGES) $(RTL) tb_top.sv tb_model.cpp tb_taps.cpp sim_main.cpp \
	  --top-module tb_top -Mdir $(dir $@)obj -o $@ > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

$(COVERAGE_SIM): $(SIM_SOURCES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --coverage-line $(SIM_PRIMS) $(PACKAGES) $(RTL) tb_top.sv tb_model.cpp tb_taps.cpp sim_main.cpp \
	  --top-module tb_top -Mdir $(dir $@)obj -o $@ > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

else

LOCKED_MAKE = mkdir -p $(BUILD) && flock $(BUILD)/build.lock $(MAKE) --no-print-directory LOCKED=1 $@

$(MODEL)/fsic_channel $(MODEL)/fsic_receiver &: $(MODEL_SOURCES)
	$(LOCKED_MAKE)

$(FRAMEWORK)/libfsic.a: $(FRAMEWORK_SOURCES)
	$(LOCKED_MAKE)

$(BUILD)/cases/%/datagrams.txt: $(ROOT)/tests/cases/%.txt $(MODEL)/fsic_channel $(MODEL)/fsic_receiver
	$(LOCKED_MAKE)

$(SIM) $(COVERAGE_SIM): $(SIM_SOURCES)
	$(LOCKED_MAKE)

endif

# RUNS
# The first run stops once the sample FIFO has taken its first sample, which names the driver sample that must
# carry composite sample 0. The second run is identical up to that point, so index 0 is composite sample 0.
# Arguments: case, run name, plusargs. Plusargs given first win, so a run can set its own +run_us.
# Every case ends the 21 ms power-on PHY reset 100 us after reset_n, because the MAC sends nothing before and the CI
# cases end sooner. phy_power_on and the MDIO runs keep the whole count.
PHY_RELEASE := +phy_release_us=100
case_args = $(PHY_RELEASE) +case=$(BUILD)/cases/$(1) +adc_samples=$$(awk '/^samples/ {print $$2}' $(BUILD)/cases/$(1)/channel.txt) \
  +slots=$$(awk '$$1 == "slots" {print $$2}' $(ROOT)/tests/cases/$(1).txt) \
  +pilot_only=$$(awk '$$1 == "pilot_only" {print $$2} END {print 0}' $(ROOT)/tests/cases/$(1).txt | head -1) \
  +run_us=$$(awk '/^samples/ {print int($$2 / 40 + 400)}' $(BUILD)/cases/$(1)/channel.txt)

define run_case
	mkdir -p $(RUNS)/$(2)
	cd $(RUNS)/$(2) && rm -f adc_start.txt run.log && $(BINARY) $(3) $(call case_args,$(1)) > find_start.log \
	  && test -s adc_start.txt
	cd $(RUNS)/$(2) && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$(2)/coverage.dat \
	  $(BINARY) +adc_start=$$(cat adc_start.txt) $(3) $(call case_args,$(1)) | tee run.log | grep -v '^\['
endef

# Every "log:check" pair must show a FAIL of that check in its log, and the log must not end with 0 failed.
# The evidence runs of one case share its start sample, found once, and its argument list in args.txt.
define evidence_start
	rm -rf $(1) && mkdir -p $(1)
	cd $(1) && $(SIM) $(call case_args,$(2)) > find_start.log && test -s adc_start.txt
	cd $(1) && echo +adc_start=$$(cat adc_start.txt) $(call case_args,$(2)) > args.txt
endef

define expect_caught
	cd $(1) && caught=0; total=0; \
	  for bad in $(2); do \
	    log=$${bad%%:*}.log; name=$${bad#*:}; total=$$((total + 1)); \
	    if grep -q "^FAIL .*$$name" $$log && ! tail -1 $$log | grep -q ' 0 failed'; then \
	      caught=$$((caught + 1)); echo "$$log caught: $$(grep -m1 "^FAIL .*$$name" $$log)"; \
	    else echo "$$log NOT caught: $$(tail -1 $$log)"; fi; \
	  done; \
	  echo "$$caught passed, $$((total - caught)) failed"; test $$caught -eq $$total
endef

ci: $(BINARY) $(BUILD)/cases/top_ci/datagrams.txt
	mkdir -p $(RUNS)/ci
	python3 $(ROOT)/tb/top/pick_error.py $(BUILD)/cases/top_ci > $(RUNS)/ci/error_args.txt
	$(call run_case,top_ci,ci,$$(cat error_args.txt) +dsp_reset_after=5)

full: $(BINARY) $(BUILD)/cases/$(CASE)/datagrams.txt
	$(call run_case,$(CASE),$(CASE),)

# Pilot-only suppression of each stage, measured on the remodulated links that the RTL gave the subtractors.
# The same measurement must then fail when the RTL's stage 1 answer for link 3 is taken away.
define suppression
	cd $(RUNS)/$(2) && set -o pipefail && $(MODEL)/fsic_receiver --scenario $(ROOT)/tests/cases/$(1).txt \
	  --taps remodulated_taps.txt --min-suppression 30 | tee suppression.txt
	cd $(RUNS)/$(2) && awk '$$1 == 1 && $$2 == 3 {$$4 = 0; $$5 = 0} {print}' remodulated_taps.txt > bad_taps.txt \
	  && { ! $(MODEL)/fsic_receiver --scenario $(ROOT)/tests/cases/$(1).txt --taps bad_taps.txt \
	         --min-suppression 30 > bad_suppression.txt; } \
	  && grep "CHECK FAILED: stage 1 link 3" bad_suppression.txt && rm bad_taps.txt
endef

four_links: $(BINARY) $(BUILD)/cases/top_four_links/datagrams.txt
	$(call run_case,top_four_links,$@,+remodulated_taps=remodulated_taps.txt)
	$(call suppression,top_four_links,$@)

# The specification's pilot-only scenario, 48 frames of 12 slots with noise, rates and ripple
pilot_only: $(BINARY) $(BUILD)/cases/pilot_only/datagrams.txt
	$(call run_case,pilot_only,$@,+remodulated_taps=remodulated_taps.txt)
	$(call suppression,pilot_only,$@)

# The pilot-only scenario with every link at the specification's Doppler-rate limit, two rising and two falling.
# Every link's Doppler at the first and the last sample of the channel must lie within +/-25 kHz.
.PHONY: pilot_only_rate_limit
pilot_only_rate_limit: $(BINARY) $(BUILD)/cases/pilot_only_rate_limit/datagrams.txt
	awk '$$1 == "link" {print "link", $$2, "Doppler", $$7, "Hz at the start,", $$8, "Hz at the end"; \
	  if ($$7 > 25000 || $$7 < -25000 || $$8 > 25000 || $$8 < -25000 || $$8 == "") bad = 1; links++} \
	  END {exit bad || links != 4}' $(BUILD)/cases/pilot_only_rate_limit/channel.txt
	$(call run_case,pilot_only_rate_limit,$@,+remodulated_taps=remodulated_taps.txt)
	$(call suppression,pilot_only_rate_limit,$@)

# One link drifting at 21 ppm of delay rate, one slot per frame. The last LOCK_STATUS of the reads every millisecond
# must show the link acquired and locked in every pass, and FRAMES_OK must count its frames.
.PHONY: delay_rate
delay_rate: $(BINARY) $(BUILD)/cases/top_delay_rate/datagrams.txt
	$(call run_case,top_delay_rate,$@,+expect_locked=0007 +lock_status_every_us=1000 +expect_lock_status=00010007)

# Snapshot smoke run of the composite and two residuals, directed, on the CI case without its dsp reset
snapshot_smoke: $(BINARY) $(BUILD)/cases/top_ci/datagrams.txt
	$(call run_case,top_ci,$@,+snapshot_taps=31)
	grep -q "snapshot smoke: 3 captures compared" $(RUNS)/$@/run.log

# CANCELLATION WITH DATA
# SER of every pass and suppression of each stage, measured on the RTL's decisions and remodulated links, must equal
# the model's own figures. The comparison must then fail when every hundredth decision is dropped.
define data_measure
	cd $(RUNS)/$(2) && set -o pipefail && $(MODEL)/fsic_receiver --scenario $(ROOT)/tests/cases/$(1).txt \
	  --taps remodulated_taps.txt --decisions decision_taps.txt | tee measurement.txt
	cd $(RUNS)/$(2) && diff <(grep -E '^(ser|suppression) [0-9]' measurement.txt) \
	  <(grep -E '^(ser|suppression) [0-9]' $(BUILD)/cases/$(1)/results.txt) && echo "SER and suppression equal the model"
	cd $(RUNS)/$(2) && awk '/^#/ || ++line % 100 != 0' decision_taps.txt > bad_decisions.txt \
	  && $(MODEL)/fsic_receiver --scenario $(ROOT)/tests/cases/$(1).txt --taps remodulated_taps.txt \
	       --decisions bad_decisions.txt > bad_measurement.txt \
	  && ! diff -q <(grep -E '^ser [0-9]' bad_measurement.txt) <(grep -E '^ser [0-9]' $(BUILD)/cases/$(1)/results.txt) \
	  && echo "SER from the decisions less every hundredth differs from the model, as it must" \
	  && rm bad_decisions.txt
endef

DATA_TAPS := +remodulated_taps=remodulated_taps.txt +decision_taps=decision_taps.txt

# Links 1 and 3 with data: link 1 locks in every pass, link 3 in passes 2 and 3 once link 1 is cancelled.
data_links: $(BINARY) $(BUILD)/cases/top_data_links/datagrams.txt
	$(call run_case,top_data_links,$@,$(DATA_TAPS) +expect_locked=6070)
	$(call data_measure,top_data_links,$@)

# The reference scenario, 48 frames of 12 slots, in which only link 0 locks
reference: $(BINARY) $(BUILD)/cases/reference/datagrams.txt
	$(call run_case,reference,$@,$(DATA_TAPS) +expect_locked=0007 +lock_status_every_us=1000)
	$(call data_measure,reference,$@)

$(EVENTS): $(BINARY) $(BUILD)/cases/top_events/datagrams.txt $(BUILD)/cases/top_ci/datagrams.txt
	$(call run_case,$(EVENT_CASE),$@,+event=$@)

# Read-back of every configuration register with 20 ns on each SPI line, which leaves the master 18 ns of setup.
spi_timing: $(BINARY)
	mkdir -p $(RUNS)/$@
	cd $(RUNS)/$@ && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$@/coverage.dat \
	  $(BINARY) +registers_only +spi_pad_ns=20 +run_us=400 | tee run.log | grep -v '^\['

# Every top-level target at once, each in its own folder
scenarios:
	status=0; $(MAKE) --no-print-directory -k -j $(words $(CI_TARGETS)) $(CI_TARGETS) || status=$$?; \
	  for run in $(CI_TARGETS); do printf '%-14s %s\n' $$run "$$(tail -1 $(RUNS)/$$run/run.log 2>/dev/null)"; done; \
	  exit $$status

# FAILURE EVIDENCE
# Each run gets one bad input and must fail with the named check. The make target fails unless all of them do.
EVIDENCE_DIR := $(BUILD)/evidence
EVIDENCE_CHECKS := "start:FIFO codes equal the driven composite" \
  "datagram:datagram 1 (link" \
  "register:configuration word 16 reads" \
  "spi:MISO met the master setup and hold times" \
  "taps:pass 2 decisions of all links equal the model" \
  "taps:stage 1 parameter records of all links equal the model" \
  "taps:pass 2 measurement records of all links equal the model" \
  "taps:pass 3 assist records of all links equal the model" \
  "taps:stage 2 subtractor requests equal the model" \
  "taps:stage 1 remodulates link 0 from its data decisions"

evidence: $(SIM) $(BUILD)/cases/top_ci/datagrams.txt
	$(call evidence_start,$(EVIDENCE_DIR),top_ci)
	cd $(EVIDENCE_DIR) && \
	  { $(SIM) +adc_start_offset=1 $$(cat args.txt) > start.log & \
	    $(SIM) +corrupt_datagram=1 $$(cat args.txt) > datagram.log & \
	    $(SIM) +wrong_port $$(cat args.txt) > register.log & \
	    $(SIM) +registers_only +spi_pad_ns=40 +run_us=400 > spi.log & \
	    $(SIM) +tap_corrupt=6,56:10,36:10,52:0,29:1000 +expect_locked=0001 $$(cat args.txt) > taps.log & \
	    wait; }
	$(call expect_caught,$(EVIDENCE_DIR),$(EVIDENCE_CHECKS))

# LATENCY
# Each latency target takes D1 and D2 from its case and runs 800 us past the composite, so that frames held
# by delays at the cap still drain.
.PHONY: latency_cap latency_queue latency_wide latency_evidence
CI_TARGETS += latency_cap

$(SIM) $(COVERAGE_SIM): tb_latency.svh

case_delays = +delay1=$$(awk '$$1 == "delay1" {print $$2} END {print 2600}' $(ROOT)/tests/cases/$(1).txt | head -1) \
  +delay2=$$(awk '$$1 == "delay2" {print $$2} END {print 2600}' $(ROOT)/tests/cases/$(1).txt | head -1) \
  +run_us=$$(awk '/^samples/ {print int($$2 / 40 + 800)}' $(BUILD)/cases/$(1)/channel.txt)

# One link at D1 + D2 = 15,600, ARP replies aimed at its datagrams, rejected DELAYS writes in mid-run
latency_cap: $(BINARY) $(BUILD)/cases/top_latency_cap/datagrams.txt
	$(call run_case,top_latency_cap,$@,$(call case_delays,top_latency_cap) +latency_arp +latency_queue=1 \
	  +delays_rejected_after=4)

# Four links whose frames end within 0.3 us of each other, so that an ARP reply and three datagrams wait ahead of
# the last one. The wide case repeats it at D1 = D2 = 4,200.
latency_queue latency_wide: latency_%: $(BINARY) $(BUILD)/cases/top_latency_%/datagrams.txt
	$(call run_case,top_$@,$@,$(call case_delays,top_$@) +latency_arp +latency_queue=4)

# The full queue at D1 + D2 = 15,600, with D1 = 8,180 and D2 = 7,420, outside CI
.PHONY: latency_cap_four
latency_cap_four: $(BINARY) $(BUILD)/cases/top_latency_cap_four/datagrams.txt
	$(call run_case,top_latency_cap_four,$@,$(call case_delays,top_latency_cap_four) +latency_arp +latency_queue=4)

# A limit below the measured latency, and one frame taken to end 50 us early, must each fail their check.
LATENCY_EVIDENCE_DIR := $(BUILD)/evidence_latency
LATENCY_EVIDENCE_CHECKS := "limit:latency .* within 150.0 us" \
  "timing:latency spread"

latency_evidence: $(SIM) $(BUILD)/cases/top_ci/datagrams.txt
	$(call evidence_start,$(LATENCY_EVIDENCE_DIR),top_ci)
	cd $(LATENCY_EVIDENCE_DIR) && \
	  { $(SIM) +latency_limit_us=150 $$(cat args.txt) > limit.log & \
	    $(SIM) +latency_corrupt=1 $$(cat args.txt) > timing.log & \
	    wait; }
	$(call expect_caught,$(LATENCY_EVIDENCE_DIR),$(LATENCY_EVIDENCE_CHECKS))

evidence: latency_evidence

# COVERAGE
# Every CI target on the coverage build, merged, and merged again with the unit testbenches' files where they
# exist. The figures are printed even when a run fails, and the target keeps that failure.
UNIT_COVERAGE = $(shell find $(ROOT)/build/unit -name 'coverage*.dat' 2>/dev/null | sort)

# The run files of an earlier build are removed first, so that a run which writes none fails the merge.
COVERAGE_TARGETS = $(CI_TARGETS) $(LONG_TARGETS)

coverage: $(COVERAGE_SIM)
	rm -f $(foreach run,$(COVERAGE_TARGETS),$(BUILD)/coverage/run/$(run)/coverage.dat)
	status=0; $(MAKE) --no-print-directory COVERAGE=1 scenarios CI_TARGETS="$(COVERAGE_TARGETS)" || status=$$?; \
	  verilator_coverage --write $(BUILD)/coverage/top.dat \
	    $(foreach run,$(COVERAGE_TARGETS),$(BUILD)/coverage/run/$(run)/coverage.dat) \
	    || status=1; \
	  echo "Top-level runs"; python3 coverage_by_unit.py $(BUILD)/coverage/top.dat || status=1; \
	  if [ -n "$(UNIT_COVERAGE)" ]; then \
	    verilator_coverage --write $(BUILD)/coverage/all.dat $(BUILD)/coverage/top.dat $(UNIT_COVERAGE) || status=1; \
	    echo "Top-level and unit runs"; python3 coverage_by_unit.py $(BUILD)/coverage/all.dat || status=1; \
	  fi; exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/coverage $(BUILD)/run $(EVIDENCE_DIR)

# RESETS, FIRST-CYCLE ACCESSES AND MDIO
# ctrl_reset needs the link to reacquire after reset_n, so it runs on the long case. The MDIO runs keep the DCO
# stopped, so only ctrl and the Ethernet clocks run through their two 21 ms PHY resets.
ACCESS_EVENTS := ctrl_reset eth_tx_hold eth_rx_cut
ctrl_reset: EVENT_CASE := top_events
eth_tx_hold eth_rx_cut: EVENT_CASE := top_ci
MDIO_RUNS := mdio_stub mdio
CI_TARGETS += $(ACCESS_EVENTS) $(MDIO_RUNS)

.PHONY: $(ACCESS_EVENTS) mdio_stub mdio evidence_access

$(SIM) $(COVERAGE_SIM): tb_host_access.svh phy_mdio.svh tb_mdio.svh tb_snapshot.svh

$(ACCESS_EVENTS): $(BINARY) $(BUILD)/cases/top_events/datagrams.txt $(BUILD)/cases/top_ci/datagrams.txt
	$(call run_case,$(EVENT_CASE),$@,+event=$@)

mdio_stub: MDIO_TEST := stub
mdio: MDIO_TEST := master

mdio_stub mdio: $(BINARY)
	mkdir -p $(RUNS)/$@
	cd $(RUNS)/$@ && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$@/coverage.dat \
	  $(BINARY) +registers_only +mdio_test=$(MDIO_TEST) +run_us=60000 | tee run.log | grep -v '^\['

# The composite and reset snapshot runs drive marker codes and need no case. The residual run is the CI case
# without its error and dsp reset, so the internal taps are compared over the whole capture.
SNAPSHOT_RUNS := snapshot snapshot_reset snapshot_residual
CI_TARGETS += $(SNAPSHOT_RUNS)

.PHONY: $(SNAPSHOT_RUNS) evidence_snapshot

snapshot: SNAPSHOT_TEST := composite
snapshot_reset: SNAPSHOT_TEST := reset

snapshot snapshot_reset: $(BINARY)
	mkdir -p $(RUNS)/$@
	cd $(RUNS)/$@ && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$@/coverage.dat \
	  $(BINARY) +registers_only +snapshot_test=$(SNAPSHOT_TEST) +run_us=60000 | tee run.log | grep -v '^\['

snapshot_residual: $(BINARY) $(BUILD)/cases/top_ci/datagrams.txt
	$(call run_case,top_ci,$@,+snapshot_test=residual)

# One bad input for each check above. Every run must fail with the named check.
ACCESS_EVIDENCE_DIR := $(BUILD)/evidence_access
ACCESS_EVIDENCE_CHECKS := "capture_first:RESET_STATUS read from the first capture cycle" \
  "dsp_first:LOCK_STATUS read from the first dsp cycle" \
  "ctrl:configuration word 3 kept" \
  "eth_tx:leaves within 2.4 us of the eth_tx release" \
  "eth_rx:one ARP reply for the cut request" \
  "preamble:every MDIO frame has 32 preamble bits" \
  "period:MDC period at least 400 ns" \
  "setup:MDIO setup 10 ns and hold 10 ns at the PHY" \
  "hold:MDIO setup 10 ns and hold 10 ns at the PHY" \
  "phy_data:stub read of PHY 1 register 2"

evidence_access: $(SIM) $(BUILD)/cases/top_ci/datagrams.txt $(BUILD)/cases/top_events/datagrams.txt
	rm -rf $(ACCESS_EVIDENCE_DIR) && mkdir -p $(ACCESS_EVIDENCE_DIR)/ci $(ACCESS_EVIDENCE_DIR)/events
	cd $(ACCESS_EVIDENCE_DIR)/ci && $(SIM) $(call case_args,top_ci) > find_start.log && test -s adc_start.txt
	cd $(ACCESS_EVIDENCE_DIR)/events && $(SIM) $(call case_args,top_events) > find_start.log && test -s adc_start.txt
	cd $(ACCESS_EVIDENCE_DIR) && echo +adc_start=$$(cat ci/adc_start.txt) $(call case_args,top_ci) > ci_args.txt
	cd $(ACCESS_EVIDENCE_DIR) && echo +adc_start=$$(cat events/adc_start.txt) $(call case_args,top_events) > events_args.txt
	cd $(ACCESS_EVIDENCE_DIR) && \
	  { $(SIM) +event=capture_reset +first_access_expect_reset $$(cat events_args.txt) > capture_first.log & \
	    $(SIM) +event=dsp_reset +first_access_delay_us=5000 $$(cat events_args.txt) > dsp_first.log & \
	    $(SIM) +event=ctrl_reset +skip_rewrite $$(cat events_args.txt) > ctrl.log & \
	    $(SIM) +event=eth_tx_hold +eth_tx_release_early $$(cat ci_args.txt) > eth_tx.log & \
	    $(SIM) +event=eth_rx_cut +cut_request_early $$(cat ci_args.txt) > eth_rx.log & \
	    $(SIM) +registers_only +mdio_test=stub +run_us=60000 +stub_preamble=31 > preamble.log & \
	    $(SIM) +registers_only +mdio_test=stub +run_us=60000 +stub_period=380 > period.log & \
	    $(SIM) +registers_only +mdio_test=stub +run_us=60000 +stub_setup=5 > setup.log & \
	    $(SIM) +registers_only +mdio_test=stub +run_us=60000 +stub_hold=5 > hold.log & \
	    $(SIM) +registers_only +mdio_test=stub +run_us=60000 +phy_corrupt_read > phy_data.log & \
	    wait; }
	$(call expect_caught,$(ACCESS_EVIDENCE_DIR),$(ACCESS_EVIDENCE_CHECKS))

# One corrupted expected word for each snapshot run
SNAPSHOT_EVIDENCE_DIR := $(BUILD)/evidence_snapshot
SNAPSHOT_EVIDENCE_CHECKS := "composite:composite snapshot equals the driven codes" \
  "reset:snapshot after the dsp reset equals the driven codes" \
  "residual:stage 2 link 0 residual snapshot equals the tap records"

evidence_snapshot: $(SIM) $(BUILD)/cases/top_ci/datagrams.txt
	rm -rf $(SNAPSHOT_EVIDENCE_DIR) && mkdir -p $(SNAPSHOT_EVIDENCE_DIR)
	cd $(SNAPSHOT_EVIDENCE_DIR) && $(SIM) $(call case_args,top_ci) > find_start.log && test -s adc_start.txt
	cd $(SNAPSHOT_EVIDENCE_DIR) && \
	  { $(SIM) +registers_only +snapshot_test=composite +run_us=60000 +snapshot_corrupt_word=5000 > composite.log & \
	    $(SIM) +registers_only +snapshot_test=reset +run_us=60000 +snapshot_corrupt_word=10 > reset.log & \
	    $(SIM) +adc_start=$$(cat adc_start.txt) +snapshot_test=residual +snapshot_corrupt_word=8150 \
	      $(call case_args,top_ci) > residual.log & \
	    wait; }
	$(call expect_caught,$(SNAPSHOT_EVIDENCE_DIR),$(SNAPSHOT_EVIDENCE_CHECKS))

# FULL-LENGTH RATES
# The pilot-only scenario with the rate monitor, which prints the sample, symbol and datagram rates once all four
# links are locked. flow/release/check_rates.py judges the figures.
.PHONY: rates

$(SIM) $(COVERAGE_SIM): tb_rates.svh

rates: $(BINARY) $(BUILD)/cases/pilot_only/datagrams.txt
	$(call run_case,pilot_only,$@,+rates)

# WORD SLIP
# One bit time is inserted on every lane in mid-traffic. The links must reacquire, so the run takes the long case.
.PHONY: slip slip_evidence
CI_TARGETS += slip

$(SIM) $(COVERAGE_SIM): tb_slip.svh

slip: $(BINARY) $(BUILD)/cases/top_events/datagrams.txt
	$(call run_case,top_events,$@,+event=slip)

# The same slip 100 us after the FIFO starts, in two short runs. The capture that is kept from dropping its held
# words must fail the shifted-sample check, and the plain capture must pass it.
SLIP_EVIDENCE_DIR := $(BUILD)/evidence_slip

slip_evidence: $(SIM) $(BUILD)/cases/top_ci/datagrams.txt
	rm -rf $(SLIP_EVIDENCE_DIR) && mkdir -p $(SLIP_EVIDENCE_DIR)
	cd $(SLIP_EVIDENCE_DIR) && $(SIM) $(call case_args,top_ci) > find_start.log && test -s adc_start.txt
	cd $(SLIP_EVIDENCE_DIR) && echo +adc_start=$$(cat adc_start.txt) +slip_at_us=210 +run_us=260 \
	  $(call case_args,top_ci) > args.txt
	cd $(SLIP_EVIDENCE_DIR) && \
	  { $(SIM) $$(cat args.txt) > plain.log & $(SIM) +slip_pass_shifted $$(cat args.txt) > shifted.log & wait; }
	cd $(SLIP_EVIDENCE_DIR) && name="no shifted sample reaches the correction"; \
	  grep "^after the slip" plain.log shifted.log; \
	  if grep -q "^after the slip" plain.log && ! grep -q "^FAIL .*$$name" plain.log; then echo "plain.log passed: $$name"; \
	  else echo "plain.log did not pass: $$name"; exit 1; fi; \
	  if grep -q "^FAIL .*$$name" shifted.log; then echo "shifted.log caught: $$(grep -m1 "^FAIL .*$$name" shifted.log)"; \
	  else echo "shifted.log NOT caught: $$(tail -1 shifted.log)"; exit 1; fi

evidence: slip_evidence

# RGMII RECEIVE WINDOW AND PHY HOLD
# ARP replies at the reset setting of RGMII_RX_DELAY and at both ends of the budget's window for the assumed
# 2.5 ns RXC tree, at a 6.0 ns tree with half_bit, and requests while PHY_CONTROL holds the PHY in reset.
RGMII_RUNS := rgmii_window rgmii_half_bit phy_hold
CI_TARGETS += $(RGMII_RUNS)

.PHONY: rgmii $(RGMII_RUNS) evidence_rgmii

$(SIM) $(COVERAGE_SIM): tb_rgmii.svh

rgmii_window: RGMII_ARGS := +rgmii_test=window +rgmii_delays=78:122
rgmii_half_bit: RGMII_ARGS := +rgmii_test=window +rxc_tree_ns=6.0 +rgmii_half_bit +rgmii_skip_reset +rgmii_delays=58:80:102
phy_hold: RGMII_ARGS := +rgmii_test=phy_hold

$(RGMII_RUNS): $(BINARY)
	mkdir -p $(RUNS)/$@
	cd $(RUNS)/$@ && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$@/coverage.dat \
	  $(BINARY) +registers_only $(RGMII_ARGS) $(PHY_RELEASE) +run_us=700 | tee run.log | grep -v '^\['

rgmii: $(RGMII_RUNS)

# A setting outside the window, and the MAC without the hold, must each fail their check.
RGMII_EVIDENCE_DIR := $(BUILD)/evidence_rgmii
RGMII_EVIDENCE_CHECKS := "window:from every RXC edge at 123 taps" \
  "hold:no frame starts while PHY_CONTROL holds the PHY"

evidence_rgmii: $(SIM)
	rm -rf $(RGMII_EVIDENCE_DIR) && mkdir -p $(RGMII_EVIDENCE_DIR)
	cd $(RGMII_EVIDENCE_DIR) && \
	  { $(SIM) +registers_only +run_us=700 +rgmii_test=window +rgmii_skip_reset +rgmii_delays=123 $(PHY_RELEASE) > window.log & \
	    $(SIM) +registers_only +run_us=700 +rgmii_test=phy_hold +phy_gate_off $(PHY_RELEASE) > hold.log & \
	    wait; }
	$(call expect_caught,$(RGMII_EVIDENCE_DIR),$(RGMII_EVIDENCE_CHECKS))

# PHY RESET GATE
# No frame may start while phy_reset_n is low: in the power-on PHY reset after reset_n, with an ARP request sent
# into it, and while PHY_CONTROL.reset holds the PHY in mid-traffic on the CI case.
PHY_GATE_RUNS := phy_power_on phy_hold_traffic
CI_TARGETS += $(PHY_GATE_RUNS)

.PHONY: $(PHY_GATE_RUNS) evidence_phy_gate

$(SIM) $(COVERAGE_SIM): tb_phy_gate.svh

PHY_POWER_ON_ARGS := +registers_only +phy_gate_test=power_on +run_us=21200
phy_power_on: $(BINARY)
	mkdir -p $(RUNS)/$@
	cd $(RUNS)/$@ && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$@/coverage.dat \
	  $(BINARY) $(PHY_POWER_ON_ARGS) | tee run.log | grep -v '^\['

# The traffic run also keeps DESKEW_CLOCK at 40 steps, so that the links are shown at a non-zero DCO delay without
# a run of their own.
phy_hold_traffic: $(BINARY) $(BUILD)/cases/top_ci/datagrams.txt
	$(call run_case,top_ci,$@,+event=phy_hold_traffic +deskew_clock=40)

# DCO DELAY
# DESKEW_CLOCK read back, stepped to, kept and reloaded through two host capture resets, one with a write made in
# reset, and returned to zero by reset_n.
CI_TARGETS += deskew_clock

.PHONY: deskew_clock

$(SIM) $(COVERAGE_SIM): tb_deskew_clock.svh

DESKEW_CLOCK_ARGS := +registers_only +deskew_clock_test +run_us=700
deskew_clock: $(BINARY)
	mkdir -p $(RUNS)/$@
	cd $(RUNS)/$@ && set -o pipefail && TB_COVERAGE_FILE=$(RUNS)/$@/coverage.dat \
	  $(BINARY) $(DESKEW_CLOCK_ARGS) | tee run.log | grep -v '^\['

# The MAC without the hold in the power-on and PHY hold traffic runs, and a DCO delay that never leaves zero in the
# DCO delay run and the traffic run, must each fail their check.
PHY_GATE_EVIDENCE_DIR := $(BUILD)/evidence_phy_gate
PHY_GATE_EVIDENCE_CHECKS := "power_on:no preamble on RGMII_TX_CTL before phy_reset_n rises after reset_n" \
  "traffic:no preamble on RGMII_TX_CTL later than 100 ns" \
  "deskew:the DCO delay steps to 40" \
  "deskew:a capture reset leaves the DCO delay where it is" \
  "deskew_stuck:after reset_n DESKEW_CLOCK reads 0 and the DCO delay steps down to 0" \
  "deskew_traffic:the links ran with DESKEW_CLOCK at 40"

evidence_phy_gate: $(SIM) $(BUILD)/cases/top_ci/datagrams.txt
	$(call evidence_start,$(PHY_GATE_EVIDENCE_DIR),top_ci)
	cd $(PHY_GATE_EVIDENCE_DIR) && \
	  { $(SIM) $(PHY_POWER_ON_ARGS) +phy_gate_off > power_on.log & \
	    $(SIM) +event=phy_hold_traffic +phy_gate_off $$(cat args.txt) > traffic.log & \
	    $(SIM) $(DESKEW_CLOCK_ARGS) +deskew_clock_ignored > deskew.log & \
	    $(SIM) $(DESKEW_CLOCK_ARGS) +deskew_clock_stuck > deskew_stuck.log & \
	    $(SIM) +deskew_clock=40 +deskew_clock_ignored $$(cat args.txt) > deskew_traffic.log & \
	    wait; }
	$(call expect_caught,$(PHY_GATE_EVIDENCE_DIR),$(PHY_GATE_EVIDENCE_CHECKS))

# DELAYS STEP
# Once every link is locked in pass 3, D1 and D2 step to 8,180 and 7,420 and 4 ms later back to the configured
# 2,600, with the links running. Each stage's suppression of each link, in windows of 512 samples of answer time,
# must be back at 30 dB within two windows of each step, and no demodulator locked at the first step may lose lock.
.PHONY: delays_step delays_step_windows delays_step_evidence

$(SIM) $(COVERAGE_SIM): tb_delays_step.svh

WINDOWS := $(BUILD)/suppression_windows

$(WINDOWS): suppression_windows.cpp $(FRAMEWORK)/libfsic.a
	g++ -O2 -std=c++17 -Wall -Wextra -I$(ROOT)/model/include $< $(FRAMEWORK)/libfsic.a -o $@

DELAYS_STEP_ARGS := +event=delays_step +delays_step=8180:7420 +delays_taps=delays_taps.txt

delays_step: $(BINARY) $(WINDOWS) $(BUILD)/cases/top_delays_step/datagrams.txt
	$(call run_case,top_delays_step,$@,$(DELAYS_STEP_ARGS))
	$(MAKE) --no-print-directory delays_step_windows

# The window check of the last delays_step run, which must then fail when stage 1 answers for link 2 are zeroed
# for 100 us after the first step
delays_step_windows: $(WINDOWS)
	cd $(RUNS)/delays_step && set -o pipefail && $(WINDOWS) --scenario $(ROOT)/tests/cases/top_delays_step.txt \
	  --taps delays_taps.txt --out windows.txt | tee windows_summary.txt
	cd $(RUNS)/delays_step && awk '/^# step/ && !step {step = $$3} \
	  !/^#/ && step && $$1 == 1 && $$2 == 2 && $$6 >= step + 1000 && $$6 < step + 5000 {$$4 = 0; $$5 = 0} {print}' \
	  delays_taps.txt > bad_delays_taps.txt \
	  && { ! $(WINDOWS) --scenario $(ROOT)/tests/cases/top_delays_step.txt --taps bad_delays_taps.txt \
	         --out bad_windows.txt > bad_windows_summary.txt; } \
	  && grep "CHECK FAILED: step 1 stage 1 link 2" bad_windows_summary.txt && rm bad_delays_taps.txt

# Link 2 pass 3 forced unlocked for 50 us, 500 us after the first step, must fail the lock check. The holds are
# cut to 1 ms and the run ends at 23 ms, after the second hold, to save half the run time.
DELAYS_EVIDENCE_DIR := $(BUILD)/evidence_delays

delays_step_evidence: $(SIM) $(BUILD)/cases/top_delays_step/datagrams.txt
	$(call evidence_start,$(DELAYS_EVIDENCE_DIR),top_delays_step)
	cd $(DELAYS_EVIDENCE_DIR) && $(SIM) +event=delays_step +delays_step=8180:7420 +delays_force_unlock_us=500 \
	  +delays_hold_us=1000 +run_us=23000 $$(cat args.txt) > unlock.log; true
	$(call expect_caught,$(DELAYS_EVIDENCE_DIR),"unlock:every demodulator locked at the DELAYS step stays locked")
