SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
CXX ?= g++
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Werror -pthread -MMD -MP
BUILD ?= ../../build/studies
SEED ?= 1
SYMBOLS ?= 4000000
THREADS ?= 4

.PHONY: all check run bounds suppression rate-loops rate-loops-evidence rate-plan-review clean

all: $(BUILD)/receiver_study $(BUILD)/study_check

$(BUILD)/%.o: %.cpp
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/receiver_study: $(BUILD)/receiver_study.o $(BUILD)/study.o
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/study_check: $(BUILD)/study_check.o $(BUILD)/study.o
	$(CXX) $(CXXFLAGS) $^ -o $@

# CHECKS
check: $(BUILD)/study_check
	$(BUILD)/study_check

# FULL RUNS, OUTSIDE CI
run: $(BUILD)/receiver_study
	$(BUILD)/receiver_study --errors design --seed $(SEED) --symbols $(SYMBOLS) --threads $(THREADS) \
	  | tee $(BUILD)/receivers_design_seed$(SEED).md
	$(BUILD)/receiver_study --errors ideal --seed $(SEED) --symbols $(SYMBOLS) --threads $(THREADS) \
	  | tee $(BUILD)/receivers_ideal_seed$(SEED).md

bounds: $(BUILD)/receiver_study
	$(BUILD)/receiver_study --errors design --seed 2 --symbols 10000000 --threads $(THREADS) --receivers genie \
	  | tee $(BUILD)/genie_design_seed2.md

suppression: $(BUILD)/receiver_study
	$(BUILD)/receiver_study --suppression --seed $(SEED) --symbols 400000 --threads $(THREADS) \
	  | tee $(BUILD)/suppression_seed$(SEED).md

# Linear model of the estimator track with a rate state, about five minutes
rate-loops:
	python3 rate_loops.py > rate_loops.txt

# A rate gain of 1/4 in every class leaves the loop without its margins, so the study must fail.
rate-loops-evidence:
	@mkdir -p $(BUILD)
	python3 rate_loops.py --gains 1 1 2 --gains 1 2 2 --gains 2 5 2 > $(BUILD)/rate_loops_evidence.txt; test $$? -eq 1
	grep "^FAILED: .*margins" $(BUILD)/rate_loops_evidence.txt

# Cases worked through the rate plan: record boundaries, rate settling, re-alignment, track step
rate-plan-review:
	@mkdir -p $(BUILD)
	python3 rate_plan_review.py | tee $(BUILD)/rate_plan_review.txt

clean:
	rm -rf $(BUILD)

-include $(wildcard $(BUILD)/*.d)
