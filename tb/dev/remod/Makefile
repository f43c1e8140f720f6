ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/remod/dev
DEV_LINK ?= 1
VERILATOR ?= verilator

RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv \
       $(ROOT)/rtl/remod/remod_tables_pkg.sv $(ROOT)/rtl/remod/remod_fused_adder.sv \
       $(ROOT)/rtl/remod/remodulator.sv $(ROOT)/rtl/subtractor/residual_subtractor.sv remod_dev_top.sv
MODEL := $(ROOT)/model/src/remodulator.cpp $(ROOT)/model/src/subtractor.cpp
BINARY := $(BUILD)/link$(DEV_LINK)/Vremod_dev_top

OOC := $(ROOT)/build/remod/ooc
SEEDS ?= 1 2 3
GRADE ?= 8
ROUTED := $(OOC)/grade$(GRADE)
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --placer static --freq 107

.PHONY: all test rate rate-faults ooc equivalence clean

all: $(BINARY)

$(BINARY): $(RTL) $(MODEL) remod_dev.cpp
	@mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module remod_dev_top -GLINK=$(DEV_LINK) --Mdir $(BUILD)/link$(DEV_LINK) \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DDEV_LINK=$(DEV_LINK)" \
	  $(RTL) remod_dev.cpp $(MODEL) > $(BUILD)/build_link$(DEV_LINK).log 2>&1 || (tail -30 $(BUILD)/build_link$(DEV_LINK).log; exit 1)

# The -8 case must end on the RTL assertion, so a zero exit or a missing message fails
test: $(BINARY)
	$(BINARY) --test bitexact
	$(BINARY) --test subtractor
	$(BINARY) --test suppression
	$(BINARY) --test buffer
	$(BINARY) --test edge
	$(BINARY) --test lock
	@if $(BINARY) --test minus8 > $(BUILD)/minus8_link$(DEV_LINK).log 2>&1; then \
	  cat $(BUILD)/minus8_link$(DEV_LINK).log; echo "FAIL minus8"; exit 1; \
	elif grep -q "Assertion failed.*soft value -8 at tag" $(BUILD)/minus8_link$(DEV_LINK).log; then \
	  echo "PASS minus8 (assertion fired)"; \
	else cat $(BUILD)/minus8_link$(DEV_LINK).log; echo "FAIL minus8"; exit 1; fi

# DOPPLER RATE
RATE_BINARY := $(BUILD)/rate/link$(DEV_LINK)/Vremod_dev_top

$(RATE_BINARY): $(RTL) $(MODEL) remod_dev.cpp
	@mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module remod_dev_top -GLINK=$(DEV_LINK) --Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DDEV_LINK=$(DEV_LINK)" \
	  $(RTL) remod_dev.cpp $(MODEL) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

rate: $(RATE_BINARY)
	$(RATE_BINARY) --test rate

# RULE FAULTS
# Each copy changes one line, and its run must fail the named check.
FAULTS := $(BUILD)/faults

$(FAULTS)/rtl_rate/remodulator.sv: $(ROOT)/rtl/remod/remodulator.sv Makefile
	@mkdir -p $(@D)
	sed -e "s/1'b0, 56'(active.rate)}),/1'b0, 56'(0)}),/" $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL rate fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(FAULTS)/model_square/remodulator.cpp: $(ROOT)/model/src/remodulator.cpp Makefile
	@mkdir -p $(@D)
	sed -e 's/const int64_t square = floor_div(.*$$/const int64_t square = 0;/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL model square fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(FAULTS)/rtl_square/remodulator.sv: $(ROOT)/rtl/remod/remodulator.sv Makefile
	@mkdir -p $(@D)
	sed -e "s/assign square_operand = {load_sum\[31:0\], rate_product\[9:0\], rate_low};/assign square_operand = {active.freq, 25'd0};/" $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = 1 || \
	  { echo "FAIL square fault changed $$changed lines, not 1"; rm -f $@; exit 1; }

$(FAULTS)/rtl_square/Vremod_dev_top: $(FAULTS)/rtl_square/remodulator.sv $(RTL) $(MODEL) remod_dev.cpp
	$(VERILATOR) --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module remod_dev_top -GLINK=$(DEV_LINK) --Mdir $(@D)/obj -o $@ \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DDEV_LINK=$(DEV_LINK)" \
	  $(filter-out %/remodulator.sv,$(RTL)) $< remod_dev.cpp $(MODEL) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

$(FAULTS)/rtl_rate/Vremod_dev_top: $(FAULTS)/rtl_rate/remodulator.sv $(RTL) $(MODEL) remod_dev.cpp
	$(VERILATOR) --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module remod_dev_top -GLINK=$(DEV_LINK) --Mdir $(@D)/obj -o $@ \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DDEV_LINK=$(DEV_LINK)" \
	  $(filter-out %/remodulator.sv,$(RTL)) $< remod_dev.cpp $(MODEL) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

$(FAULTS)/model_square/Vremod_dev_top: $(FAULTS)/model_square/remodulator.cpp $(RTL) $(MODEL) remod_dev.cpp
	$(VERILATOR) --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module remod_dev_top -GLINK=$(DEV_LINK) --Mdir $(@D)/obj -o $@ \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DDEV_LINK=$(DEV_LINK)" \
	  $(RTL) remod_dev.cpp $< $(filter-out %/remodulator.cpp,$(MODEL)) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# The oscillator without the rate at consecutive requests, and the re-alignment without its
# square term in the RTL and in the model, which matters most at the largest k
rate-faults: $(FAULTS)/rtl_rate/Vremod_dev_top $(FAULTS)/rtl_square/Vremod_dev_top $(FAULTS)/model_square/Vremod_dev_top
	@if $(FAULTS)/rtl_rate/Vremod_dev_top --test ramp > $(FAULTS)/rtl_rate/run.log 2>&1; then \
	  echo "FAIL rate fault not detected"; exit 1; fi
	@grep "^FAIL" $(FAULTS)/rtl_rate/run.log
	@grep -q "^FAIL ramp stage 1 form.*records on the running accumulator (RTL)" $(FAULTS)/rtl_rate/run.log || \
	  { echo "FAIL rate fault missed by the running accumulator check"; exit 1; }
	@echo "PASS rate fault detected"
	@if $(FAULTS)/rtl_square/Vremod_dev_top --test realign > $(FAULTS)/rtl_square/run.log 2>&1; then \
	  echo "FAIL RTL square fault not detected"; exit 1; fi
	@grep "^FAIL" $(FAULTS)/rtl_square/run.log
	@grep -q "^FAIL realign to k = +32751 phase (RTL)" $(FAULTS)/rtl_square/run.log || \
	  { echo "FAIL RTL square fault missed by the re-alignment phase check"; exit 1; }
	@echo "PASS RTL square fault detected"
	@if $(FAULTS)/model_square/Vremod_dev_top --test realign > $(FAULTS)/model_square/run.log 2>&1; then \
	  echo "FAIL square fault not detected"; exit 1; fi
	@grep "^FAIL" $(FAULTS)/model_square/run.log
	@grep -q "^FAIL realign to k = +32751 phase (model)" $(FAULTS)/model_square/run.log || \
	  { echo "FAIL square fault missed by the re-alignment phase check"; exit 1; }
	@echo "PASS square fault detected"

# OUT-OF-CONTEXT TIMING
$(OOC)/remodulator.json: $(RTL) ccu2c_stub.sv
	@mkdir -p $(OOC)
	yosys -l $(OOC)/remodulator_synth.log -q -p "read_slang -D SYNTHESIS -D FSIC_FUSED_CARRY ccu2c_stub.sv \
	  $(filter-out %remod_dev_top.sv %residual_subtractor.sv,$(RTL)) --top remodulator --blackboxed-module CCU2C; \
	  synth_ecp5 -nowidelut -top remodulator -json $@; stat"

SUBTRACTOR_RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/remod/remod_fused_adder.sv \
                  $(ROOT)/rtl/subtractor/residual_subtractor.sv

$(OOC)/residual_subtractor.json: $(SUBTRACTOR_RTL) ccu2c_stub.sv
	@mkdir -p $(OOC)
	yosys -l $(OOC)/residual_subtractor_synth.log -q -p "read_slang -D SYNTHESIS -D FSIC_FUSED_CARRY ccu2c_stub.sv \
	  $(SUBTRACTOR_RTL) --top residual_subtractor --blackboxed-module CCU2C; \
	  synth_ecp5 -nowidelut -top residual_subtractor -json $@; stat"

# nextpnr uses one core, so the seeds run side by side
UNITS ?= remodulator residual_subtractor

ooc: $(foreach unit,$(UNITS),$(OOC)/$(unit).json)
	mkdir -p $(ROUTED)
	for seed in $(SEEDS); do for unit in $(UNITS); do \
	  $(NEXTPNR) --json $(OOC)/$$unit.json --seed $$seed --report $(ROUTED)/$${unit}_s$$seed.json \
	    > $(ROUTED)/$${unit}_s$$seed.log 2>&1 & \
	done; done; wait
	python3 ooc_report.py $(foreach seed,$(SEEDS),$(foreach unit,$(UNITS),$(ROUTED)/$(unit)_s$(seed).log))

# FUSED ADDER EQUIVALENCE
# Every mode standalone at a few widths, then every parameter set that the two units
# instantiate, read from their elaborated netlists with the adder kept as a black box
BASIC_CASES := 0:7 0:8 1:15 1:35 2:32 2:56 3:34 4:18 4:21 5:9
UNITS_RTL := $(filter-out %remod_dev_top.sv,$(RTL))

$(OOC)/adder_cases.txt: $(UNITS_RTL) adder_cases.py
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/adder_cases_remodulator.log -p "read_slang -D SYNTHESIS $(filter-out %residual_subtractor.sv,$(UNITS_RTL)) \
	  --top remodulator --blackboxed-module remod_fused_adder; write_json $(OOC)/adders_remodulator.json"
	yosys -q -l $(OOC)/adder_cases_subtractor.log -p "read_slang -D SYNTHESIS $(SUBTRACTOR_RTL) \
	  --top residual_subtractor --blackboxed-module remod_fused_adder; write_json $(OOC)/adders_subtractor.json"
	python3 adder_cases.py $(OOC)/adders_remodulator.json $(OOC)/adders_subtractor.json > $@.tmp
	mv $@.tmp $@

PROVE := ./prove_fused_adder.sh

equivalence: $(ROOT)/rtl/remod/remod_fused_adder.sv ccu2c_stub.sv prove_fused_adder.sh $(OOC)/adder_cases.txt
	for case in $(BASIC_CASES); do mode=$${case%:*}; width=$${case#*:}; \
	  $(PROVE) $(OOC)/equivalence.log -G WIDTH=$$width -G MODE=$$mode || exit 1; \
	  echo "PASS fused adder mode $$mode width $$width"; \
	done
	test -s $(OOC)/adder_cases.txt
	while IFS=: read width mode junction modes; do \
	  $(PROVE) $(OOC)/equivalence.log -G WIDTH=$$width -G MODE=$$mode -G JUNCTION=$$junction -G MODES=$$modes || exit 1; \
	  echo "PASS fused adder chain width $$width junctions $$(echo $${junction#*b} | tr -cd 1 | wc -c)"; \
	done < $(OOC)/adder_cases.txt

clean:
	rm -rf $(BUILD) $(OOC)
