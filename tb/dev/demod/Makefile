ROOT := ../../..
BUILD := $(ROOT)/build/demod
RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/demod/demod_tables_pkg.sv \
       $(ROOT)/rtl/demod/demod_block_engine.sv $(ROOT)/rtl/demod/link_demodulator.sv
MODEL := $(ROOT)/model/src/demodulator.cpp
SEEDS ?= 1 2 3 4

.PHONY: all harness run lint synth area ooc model_check loops clean

all: run

HARNESS_SOURCES := $(RTL) demod_dev_top.sv harness.cpp link_source.hpp $(MODEL) $(ROOT)/model/include/fsic/demodulator.hpp

$(BUILD)/harness/Vdemod_dev_top: $(HARNESS_SOURCES)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module demod_dev_top -Mdir $(BUILD)/harness \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT)/model/include) -I$(abspath .)" \
	  $(RTL) demod_dev_top.sv harness.cpp $(abspath $(MODEL))

$(BUILD)/harness_link3/Vdemod_dev_top: $(HARNESS_SOURCES)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module demod_dev_top -GLINK=3 -Mdir $(BUILD)/harness_link3 \
	  -CFLAGS "-std=c++17 -O2 -DHARNESS_LINK=3 -I$(abspath $(ROOT)/model/include) -I$(abspath .)" \
	  $(RTL) demod_dev_top.sv harness.cpp $(abspath $(MODEL))

harness: $(BUILD)/harness/Vdemod_dev_top $(BUILD)/harness_link3/Vdemod_dev_top

run: harness
	$(BUILD)/harness/Vdemod_dev_top -scenario full
	$(BUILD)/harness/Vdemod_dev_top -scenario full -seed 11 -amp 8000 -esn0 20 -freq 9770 -ppm 80
	$(BUILD)/harness/Vdemod_dev_top -scenario jump -slots 12
	$(BUILD)/harness/Vdemod_dev_top -scenario reset -slots 14
	$(BUILD)/harness/Vdemod_dev_top -scenario collide -slots 14
	$(BUILD)/harness/Vdemod_dev_top -scenario plain -esn0 6 -freq -20000 -ppm -40 -seed 7 -slots 12
	$(BUILD)/harness/Vdemod_dev_top -scenario plain -amp 800 -esn0 12 -freq 25000 -ppm -80 -seed 3 -slots 12
	$(BUILD)/harness/Vdemod_dev_top -scenario plain -amp 8000 -esn0 -6 -freq 1000 -seed 5 -slots 8
	$(BUILD)/harness/Vdemod_dev_top -scenario plain -amp 4000 -esn0 20 -ppm 6000 -seed 12 -slots 8
	$(BUILD)/harness/Vdemod_dev_top -scenario plain -amp 4000 -esn0 20 -ppm -6000 -seed 12 -slots 8
	$(BUILD)/harness/Vdemod_dev_top -scenario full -amp 6000 -esn0 16 -interferer -6 -seed 9
	$(BUILD)/harness/Vdemod_dev_top -scenario plain -amp 1500 -esn0 16 -interferer 12 -seed 10 -slots 8
	$(BUILD)/harness_link3/Vdemod_dev_top -scenario full -seed 4 -esn0 10 -freq -15000

model_check: $(BUILD)/model_check

$(BUILD)/model_check: model_check.cpp link_source.hpp $(MODEL) $(ROOT)/model/include/fsic/demodulator.hpp
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model/include -I. model_check.cpp $(MODEL) -o $@

loops:
	python3 loop_design.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module link_demodulator $(RTL)

synth: $(BUILD)/link_demodulator.json

$(BUILD)/link_demodulator.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top link_demodulator; synth_ecp5 -nowidelut -top link_demodulator -json $@; tee -o $(BUILD)/synth_stat.txt stat"

# Logic cells count a CCU2C as two LUTs and a distributed RAM cell as four.
area: synth
	awk '/ LUT4$$/ {lut = $$1} / CCU2C$$/ {carry = $$1} / TRELLIS_DPR16X4$$/ {ram = $$1} / TRELLIS_FF$$/ {flop = $$1} \
	  END {if (lut == "" || carry == "" || flop == "") {print "area: incomplete statistics" > "/dev/stderr"; exit 1} \
	  printf "LUT4 %d CCU2C %d DPR16X4 %d logic cells %d FF %d\n", lut, carry, ram, lut + 2 * carry + 4 * ram, flop}' \
	  $(BUILD)/synth_stat.txt

ooc: synth
	./ooc.sh $(BUILD) $(SEEDS)

clean:
	rm -rf $(BUILD)
