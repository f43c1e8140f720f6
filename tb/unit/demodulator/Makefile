ROOT := $(abspath ../../..)
TB_LINK ?= 1
BUILD := $(ROOT)/build/unit/demodulator/link$(TB_LINK)
COVERAGE_BUILD := $(ROOT)/build/unit/demodulator/coverage

RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/common/sequences_pkg.sv $(ROOT)/rtl/demod/demod_tables_pkg.sv \
       $(ROOT)/rtl/demod/demod_block_engine.sv $(ROOT)/rtl/demod/link_demodulator.sv
UNIT_RTL := $(ROOT)/rtl/demod/link_demodulator.sv $(ROOT)/rtl/demod/demod_block_engine.sv
MODEL := $(addprefix $(ROOT)/model/src/,demodulator.cpp channel.cpp frame.cpp scrambler.cpp crc.cpp scenario.cpp adc.cpp records.cpp)
TESTBENCH := demodulator_harness.sv demodulator_tb.cpp

HEADERS := engine_deadline.svh

VERILATOR_FLAGS = --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -I$(CURDIR) \
  --top-module demodulator_harness -GLINK=$(TB_LINK) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -DTB_LINK=$(TB_LINK)"

.PHONY: all test engine selfcheck restart-fault rule-faults coverage clean

all: $(BUILD)/Vdemodulator_harness

$(BUILD)/Vdemodulator_harness: $(RTL) $(MODEL) $(TESTBENCH) $(HEADERS)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/Vdemodulator_harness
	cd $(BUILD) && ./Vdemodulator_harness full

# BLOCK ENGINE
# Directed blocks on the engine alone take every data-dependent step to its longest run, and the
# results are compared with the note's arithmetic.
ENGINE_BUILD := $(ROOT)/build/unit/demodulator/engine
ENGINE_RTL := $(ROOT)/rtl/common/fsic_pkg.sv $(ROOT)/rtl/demod/demod_tables_pkg.sv $(ROOT)/rtl/demod/demod_block_engine.sv
ENGINE_TESTBENCH := engine_harness.sv engine_tb.cpp
ENGINE_BLOCKS := $(ROOT)/tests/cases/demod_engine_blocks.txt
ENGINE_FLAGS = --cc --exe --build -j 4 --assert -Wno-fatal -Wno-UNUSEDSIGNAL -I$(CURDIR) --top-module engine_harness \
  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include"

$(ENGINE_BUILD)/Vengine_harness: $(ENGINE_RTL) $(ENGINE_TESTBENCH) $(HEADERS)
	@mkdir -p $(ENGINE_BUILD)
	verilator $(ENGINE_FLAGS) --Mdir $(ENGINE_BUILD)/obj -o $@ $(ENGINE_RTL) $(ENGINE_TESTBENCH) \
	  > $(ENGINE_BUILD)/build.log 2>&1 || { tail -30 $(ENGINE_BUILD)/build.log; exit 1; }

engine: $(ENGINE_BUILD)/Vengine_harness
	cd $(ENGINE_BUILD) && ./Vengine_harness $(ENGINE_BLOCKS)

# PLANTED FAULT
# The harness flips one output bit now and then, and the run must fail.
FAULT_BUILD := $(ROOT)/build/unit/demodulator/planted
$(FAULT_BUILD)/Vdemodulator_harness: $(RTL) $(MODEL) $(TESTBENCH) $(HEADERS)
	@mkdir -p $(FAULT_BUILD)
	verilator $(VERILATOR_FLAGS) -DPLANT_FAULT --Mdir $(FAULT_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(FAULT_BUILD)/build.log 2>&1 || { tail -30 $(FAULT_BUILD)/build.log; exit 1; }

selfcheck: $(FAULT_BUILD)/Vdemodulator_harness
	cd $(FAULT_BUILD) && if ./Vdemodulator_harness full > run.log 2>&1; then \
	  echo "FAIL planted fault not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^FAIL bitexact" run.log || { echo "FAIL planted fault missed by the model comparison"; exit 1; }; \
	  echo "PASS planted fault detected"

# RESTART FAULT
# A copy of the RTL whose restart leaves the old track's phase errors valid must fail. The
# development harness caught this fault and the testbench missed it before the mid-track restart.
RESTART_BUILD := $(ROOT)/build/unit/demodulator/restart_fault
RESTART_RTL := $(filter-out %link_demodulator.sv,$(RTL)) $(RESTART_BUILD)/link_demodulator.sv

$(RESTART_BUILD)/link_demodulator.sv: $(ROOT)/rtl/demod/link_demodulator.sv
	@mkdir -p $(RESTART_BUILD)
	awk 'previous ~ /if \(restart\) begin/ && sub(/phase_valid <= .0;/, "phase_valid <= phase_valid;") \
	  { planted++ } { print; previous = $$0 } END { exit planted != 1 }' $< > $@

$(RESTART_BUILD)/Vdemodulator_harness: $(RESTART_RTL) $(MODEL) $(TESTBENCH) $(HEADERS)
	verilator $(VERILATOR_FLAGS) --Mdir $(RESTART_BUILD)/obj -o $@ $(RESTART_RTL) $(TESTBENCH) $(MODEL) \
	  > $(RESTART_BUILD)/build.log 2>&1 || { tail -30 $(RESTART_BUILD)/build.log; exit 1; }

restart-fault: $(RESTART_BUILD)/Vdemodulator_harness
	cd $(RESTART_BUILD) && if ./Vdemodulator_harness full > run.log 2>&1; then \
	  echo "FAIL restart fault not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^FAIL bitexact" run.log || { echo "FAIL restart fault missed by the model comparison"; exit 1; }; \
	  echo "PASS restart fault detected"

# RULE FAULTS
# Each copy of the RTL breaks one rule of the grade 7 changes and must fail the testbench: the assist
# compare made at the strobe itself, so that a record one cycle ahead acts, the carrier error read a
# cycle early or the timing error stored a cycle late, which only three jobs six cycles apart in a row
# expose, no loop hold, and a block engine step longer than its budget.
RULE_FAULTS := arrival carrier timing hold engine recentre log_power log_spread divide align
fault_edit_arrival := s/assist_pending \&\& assist_due;/assist_pending \&\& assist_held.index == samples.index;/
fault_edit_carrier := s/^  \/\/ The errors of the job three back are read/  logic early_valid;\n  logic signed [11:0] early_error;\n&/;\
  s/carrier_error <= at\[2\] \&\& phase_valid\[sequence_number\[1:0\]\] ? phase_error\[sequence_number\[1:0\]\]/early_valid <= \
  phase_valid[sequence_number[1:0]]; early_error <= phase_error[sequence_number[1:0]]; carrier_error <= at[2] \&\& early_valid ? early_error/
fault_edit_timing := s/if (at\[20\]) timing_/if (at[21]) timing_/
fault_edit_hold := s/<= loop_active \&\& !context3.hold;/<= loop_active;/
fault_lines_arrival := 1
fault_lines_carrier := 3
fault_lines_timing := 2
fault_lines_hold := 2
fault_caught_arrival := FAIL record one cycle ahead does not act
fault_caught_carrier := FAIL bitexact
fault_caught_timing := FAIL bitexact
fault_caught_hold := FAIL hold assertion on the RTL

# A re-centre that acts in the sample after a job start keeps that job's carrier correction and
# instant step, which then land on the loaded values.
fault_edit_recentre := s/assign correct_now = at\[3\] \&\& !acquired_last;/assign correct_now = at[3];/
fault_lines_recentre := 1
fault_caught_recentre := FAIL seamless re-centre carries on at the named instant

# The SNR step of the engine takes four cycles instead of one. No result changes, and the testbench
# data still leave the engine 31 cycles in WAIT, so only the step budget of the assertion sees it.
fault_file_engine := demod_block_engine.sv
fault_edit_engine := s/^        SNR: state <= LOCK;/        SNR: if (step_count == 5'\''d15) state <= LOCK;/;\
  s/^      SNR: begin/& step_count <= 5'\''(count_step(7'\''(step_count), 1'\''b0));/
fault_lines_engine := 2
fault_caught_engine := FAIL block engine in WAIT with its margin at every commit

# Each step of the engine whose length depends on the data takes one cycle more, without changing a
# result. The directed blocks of the engine testbench take every such step to its budget, so the
# budget assertion must fail. The log of P holds its first cycle twice, the log of S and the division
# hold their first cycle, and the alignment leaves a cycle after the exponents agree.
fault_bench_log_power := engine
fault_edit_log_power := s/^  logic \[47:0\]        power;/&\n  logic power_held;/;\
  /power <= accumulator;/{n;s/step_count <= '\''0;/step_count <= power_held ? '\''0 : step_count; power_held <= !power_held;/}
fault_lines_log_power := 2
fault_caught_log_power := FAIL block engine in WAIT with its margin at every commit

fault_bench_log_spread := engine
fault_edit_log_spread := s/^  logic \[47:0\]        power;/&\n  logic spread_held; always_ff @(posedge clk) spread_held <= state == LOG_SPREAD;/;\
  s/LOG_SPREAD: if (normal_done) state/LOG_SPREAD: if (normal_done \&\& spread_held) state/;\
  s/|| state == LOG_SPREAD ||/|| state == LOG_SPREAD \&\& spread_held ||/;\
  s/^        if (normal_done) begin/        if (!spread_held) begin end else if (normal_done) begin/
fault_lines_log_spread := 4
fault_caught_log_spread := FAIL block engine in WAIT with its margin at every commit

fault_bench_divide := engine
fault_edit_divide := s/^  logic \[47:0\]        power;/&\n  logic divide_held; always_ff @(posedge clk) divide_held <= state == DIVIDE;/;\
  s/DIVIDE: if (\(.*\) state <= STORE;/DIVIDE: if (divide_held \&\& \1 state <= STORE;/;\
  s/|| state == DIVIDE ||/|| state == DIVIDE \&\& divide_held ||/;\
  s/^      DIVIDE: begin/      DIVIDE: if (divide_held) begin/
fault_lines_divide := 4
fault_caught_divide := FAIL block engine in WAIT with its margin at every commit

fault_bench_align := engine
fault_edit_align := s/^  logic \[4:0\]         first_exponent, second_exponent;/&\n  logic aligned_last; \
  always_ff @(posedge clk) aligned_last <= state == ALIGN \&\& first_exponent == second_exponent;/;\
  s/ALIGN: if (first_exponent == second_exponent) state/ALIGN: if (aligned_last) state/
fault_lines_align := 2
fault_caught_align := FAIL block engine in WAIT with its margin at every commit

RULE_BUILD := $(ROOT)/build/unit/demodulator/rule_fault

# A fault copies link_demodulator.sv unless it names another file of rtl/demod. The copy and the
# harness take that name from the fault, which needs a second expansion of their prerequisites.
fault_file = $(or $(fault_file_$(1)),link_demodulator.sv)
# A fault runs on the demodulator testbench unless it names the engine testbench.
fault_bench = $(or $(fault_bench_$(1)),demodulator)
bench_arguments_demodulator := full
bench_arguments_engine = $(ENGINE_BLOCKS)
.SECONDEXPANSION:

$(RULE_BUILD)/%.sv: $(ROOT)/rtl/demod/$$(notdir $$*).sv Makefile
	@mkdir -p $(@D)
	sed -e '$(fault_edit_$(notdir $(@D)))' $< > $@ || { rm -f $@; exit 1; }
	@changed=$$(diff $< $@ | grep -c '^>'); test "$$changed" = "$(fault_lines_$(notdir $(@D)))" || \
	  { echo "FAIL fault $(notdir $(@D)) changed $$changed lines, not $(fault_lines_$(notdir $(@D)))"; rm -f $@; exit 1; }

$(RULE_BUILD)/%/Vdemodulator_harness: $(RULE_BUILD)/$$*/$$(call fault_file,$$*) $(RTL) $(MODEL) $(TESTBENCH) $(HEADERS)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o $@ $(filter-out %/$(notdir $<),$(RTL)) $< $(TESTBENCH) $(MODEL) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(RULE_BUILD)/%/Vengine_harness: $(RULE_BUILD)/%/demod_block_engine.sv $(ENGINE_RTL) $(ENGINE_TESTBENCH) $(HEADERS)
	verilator $(ENGINE_FLAGS) --Mdir $(@D)/obj -o $@ $(filter-out %/demod_block_engine.sv,$(ENGINE_RTL)) $< \
	  $(ENGINE_TESTBENCH) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

rule-fault-%: $(RULE_BUILD)/%/V$$(call fault_bench,$$*)_harness
	cd $(RULE_BUILD)/$* && if ./V$(call fault_bench,$*)_harness $(bench_arguments_$(call fault_bench,$*)) > run.log 2>&1; then \
	  echo "FAIL rule fault $* not detected"; exit 1; fi; grep "^FAIL" run.log; \
	  grep -q "^$(fault_caught_$*)" run.log || { echo "FAIL rule fault $* missed by '$(fault_caught_$*)'"; exit 1; }; \
	  echo "PASS rule fault $* detected"

rule-faults: $(addprefix rule-fault-,$(RULE_FAULTS))

# LINE COVERAGE
$(COVERAGE_BUILD)/Vdemodulator_harness: $(RTL) $(MODEL) $(TESTBENCH) $(HEADERS)
	@mkdir -p $(COVERAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(COVERAGE_BUILD)/obj -o $@ $(RTL) $(TESTBENCH) $(MODEL) \
	  > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -30 $(COVERAGE_BUILD)/build.log; exit 1; }

coverage: $(COVERAGE_BUILD)/Vdemodulator_harness
	cd $(COVERAGE_BUILD) && rm -f coverage_*.dat && ./Vdemodulator_harness coverage > run.log 2>&1; status=$$?; \
	  grep "^FAIL" run.log; tail -1 run.log; exit $$status
	verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $(COVERAGE_BUILD)/coverage_*.dat
	awk -v files="$(UNIT_RTL)" -f line_coverage.awk $(COVERAGE_BUILD)/coverage.info

clean:
	rm -rf $(ROOT)/build/unit/demodulator
