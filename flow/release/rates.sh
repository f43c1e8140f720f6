#!/usr/bin/env bash
set -uo pipefail

out=build/release/rates
run_log=build/top_tb/run/rates/run.log
mkdir -p "$out"
rm -f "$run_log"
status=0

# CHECKER SELF-TEST
python3 flow/release/check_rates.py --self-test > "$out/self_test.log" 2>&1 \
  || { cat "$out/self_test.log"; echo "problem: the rate checker self-test failed"; status=1; }

# PILOT-ONLY SCENARIO AT THE PINS
start=$(date +%s)
make -C tb/top rates > "$out/top_rates.log" 2>&1 \
  || { tail -20 "$out/top_rates.log"; echo "problem: make -C tb/top rates failed"; status=1; }
elapsed=$(( $(date +%s) - start ))

# COMPARISON WITH THE STATED RATES
python3 flow/release/check_rates.py "$run_log" > build/release/rates.md || status=1
echo "make -C tb/top rates took $elapsed s." >> build/release/rates.md
cat build/release/rates.md
exit $status
