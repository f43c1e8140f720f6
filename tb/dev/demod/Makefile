ROOT := ../../..
BUILD := $(ROOT)/build/demod
RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/demod/demod_tables_pkg.sv \
       $(ROOT)/rtl/demod/demod_block_engine.sv $(ROOT)/rtl/demod/link_demodulator.sv
MODEL := $(ROOT)/model/src/demodulator.cpp
SEEDS ?= 1 2 3 4
GRADE ?= 8

# Synthesis and the fused harness fold selects into the carry chain, as the top-level flow does.
CELLS := $(shell yosys-config --datdir)/ecp5
FUSED_ADDER := $(ROOT)/rtl/remod/remod_fused_adder.sv
SYNTH_RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/demod/demod_tables_pkg.sv \
             $(FUSED_ADDER) $(ROOT)/rtl/demod/demod_block_engine.sv $(ROOT)/rtl/demod/link_demodulator.sv
CCU2C_STUB := $(ROOT)/tb/dev/remod/ccu2c_stub.sv

.PHONY: all harness run lint synth area ooc equivalence chains model_check loops loops_evidence clean

all: run

HARNESS_SOURCES := $(RTL) demod_dev_top.sv harness.cpp link_source.hpp $(MODEL) $(ROOT)/model/include/fsic/demodulator.hpp

$(BUILD)/harness/Vdemod_dev_top: $(HARNESS_SOURCES)
	mkdir -p $(@D)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module demod_dev_top -Mdir $(BUILD)/harness \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT)/model/include) -I$(abspath .)" \
	  $(RTL) demod_dev_top.sv harness.cpp $(abspath $(MODEL))

$(BUILD)/harness_link3/Vdemod_dev_top: $(HARNESS_SOURCES)
	mkdir -p $(@D)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module demod_dev_top -GLINK=3 -Mdir $(BUILD)/harness_link3 \
	  -CFLAGS "-std=c++17 -O2 -DHARNESS_LINK=3 -I$(abspath $(ROOT)/model/include) -I$(abspath .)" \
	  $(RTL) demod_dev_top.sv harness.cpp $(abspath $(MODEL))

# The fused harness runs the CCU2C cells of the carry-chain adders on the yosys simulation models.
$(BUILD)/harness_fused/Vdemod_dev_top: $(HARNESS_SOURCES) $(FUSED_ADDER)
	mkdir -p $(@D)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module demod_dev_top -DFSIC_FUSED_CARRY \
	  -I$(CELLS) -Mdir $(BUILD)/harness_fused \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT)/model/include) -I$(abspath .)" \
	  $(CELLS)/cells_sim.v $(SYNTH_RTL) demod_dev_top.sv harness.cpp $(abspath $(MODEL))

harness: $(BUILD)/harness/Vdemod_dev_top $(BUILD)/harness_link3/Vdemod_dev_top $(BUILD)/harness_fused/Vdemod_dev_top

run: harness scenarios.txt
	for build in harness harness_fused; do \
	  while read -r arguments; do \
	    echo "$$build $$arguments"; $(BUILD)/$$build/Vdemod_dev_top $$arguments || exit 1; \
	  done < scenarios.txt; \
	done
	$(BUILD)/harness_link3/Vdemod_dev_top -scenario full -seed 4 -esn0 10 -freq -15000

model_check: $(BUILD)/model_check

$(BUILD)/model_check: model_check.cpp link_source.hpp $(MODEL) $(ROOT)/model/include/fsic/demodulator.hpp
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model/include -I. model_check.cpp $(MODEL) -o $@

loops:
	python3 loop_design.py --spread 20

# Carrier gains of 16384 and 16 leave 19.1 dB of gain margin, so the rule must report a miss.
loops_evidence:
	mkdir -p $(BUILD)
	python3 loop_design.py --spread 20 --carrier 16384 16 > $(BUILD)/loops_evidence.txt; test $$? -eq 1
	grep "carrier  g 0.71 to 2.00: .* FAILED" $(BUILD)/loops_evidence.txt

# Both forms of the adders, the plain one and the carry cells of the fused one
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module link_demodulator $(RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -DFSIC_FUSED_CARRY \
	  --top-module link_demodulator lint_fused.vlt $(CCU2C_STUB) $(SYNTH_RTL)

synth: $(BUILD)/link_demodulator.json

$(BUILD)/link_demodulator.json: $(SYNTH_RTL) $(CCU2C_STUB)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -v $(CELLS)/cells_bb.v -D FSIC_FUSED_CARRY $(CCU2C_STUB) \
	  --blackboxed-module CCU2C $(SYNTH_RTL) --top link_demodulator; \
	  synth_ecp5 -nowidelut -top link_demodulator -json $@; tee -o $(BUILD)/synth_stat.txt stat"

# Every fused adder parameter set that the unit instantiates, read from its elaborated netlist with
# the adder kept as a black box, against its behavioural form
ADDER_CASES := $(ROOT)/tb/dev/remod/adder_cases.py
PROVE := $(ROOT)/tb/dev/remod/prove_fused_adder.sh

$(BUILD)/adder_cases.txt: $(SYNTH_RTL) $(CCU2C_STUB) $(ADDER_CASES)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/adder_cases.log -p "read_slang -D FSIC_FUSED_CARRY $(CCU2C_STUB) $(SYNTH_RTL) --top link_demodulator \
	  --blackboxed-module remod_fused_adder --blackboxed-module CCU2C; write_json $(BUILD)/adders.json"
	python3 $(ADDER_CASES) $(BUILD)/adders.json > $@.tmp
	mv $@.tmp $@

equivalence: $(FUSED_ADDER) $(CCU2C_STUB) $(PROVE) $(BUILD)/adder_cases.txt
	test -s $(BUILD)/adder_cases.txt
	while IFS=: read width mode junction modes; do \
	  $(PROVE) $(BUILD)/equivalence_$${mode}_$${width}.log \
	    -G WIDTH=$$width -G MODE=$$mode -G JUNCTION=$$junction -G MODES=$$modes || exit 1; \
	  echo "PASS fused adder mode $$mode width $$width"; \
	done < $(BUILD)/adder_cases.txt

# The whole fused unit against the plain one, which covers the bits that split the shared chains
chains: $(SYNTH_RTL) chain_equivalence.sh
	mkdir -p $(BUILD)
	./chain_equivalence.sh $(ROOT)/rtl $(BUILD)/chain_equivalence.log

# Logic cells count a CCU2C as two LUTs and a distributed RAM cell as four. The packed count is the
# TRELLIS_COMB figure of nextpnr, which adds the carry cells at both ends of every chain and the write
# port cells of the distributed RAM.
area: synth
	awk '/ LUT4$$/ {lut = $$1} / CCU2C$$/ {carry = $$1} / TRELLIS_DPR16X4$$/ {ram = $$1} / TRELLIS_FF$$/ {flop = $$1} \
	  END {if (lut == "" || carry == "" || flop == "") {print "area: incomplete statistics" > "/dev/stderr"; exit 1} \
	  printf "LUT4 %d CCU2C %d DPR16X4 %d logic cells %d FF %d\n", lut, carry, ram, lut + 2 * carry + 4 * ram, flop}' \
	  $(BUILD)/synth_stat.txt
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --json $(BUILD)/link_demodulator.json \
	  --pack-only > $(BUILD)/pack.log 2>&1 || { tail -5 $(BUILD)/pack.log; exit 1; }
	sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/packed logic cells \1/p' $(BUILD)/pack.log | grep . || \
	  { echo "area: no TRELLIS_COMB line in $(BUILD)/pack.log" >&2; exit 1; }

ooc: synth
	./ooc.sh $(BUILD) $(GRADE) $(SEEDS)

clean:
	rm -rf $(BUILD)
