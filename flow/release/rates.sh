#!/usr/bin/env bash
set -uo pipefail

out=build/release/rates
run_us=3000
mkdir -p "$out"
status=0

# TOP-LEVEL TESTBENCH
if [ -f tb/top/Makefile ] && make -s -C tb/top -n rates > /dev/null 2>&1; then
  make -C tb/top rates > "$out/top_rates.log" 2>&1 || { echo "problem: the top-level rate run failed"; status=1; }
else
  echo "problem: tb/top has no rates target, so no full-length run with the model's composite was made"
  status=1
fi

# RTL RATE RUN AT THE PINS
packages=$(find rtl -name '*_pkg.sv' | sort)
sources=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 -DRATE_MONITOR \
  --top-module netlist_smoke_tb -Mdir "$out/obj" \
  tb/netlist/EHXPLLL.v tb/sim_prims/IDDRX1F.sv tb/sim_prims/ODDRX1F.sv tb/sim_prims/DELAYF.sv \
  $packages $sources tb/netlist/netlist_smoke_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "problem: the rate build failed"; exit 1; }
"$out/obj/Vnetlist_smoke_tb" +run_us=$run_us +slots=12 > "$out/run.log" 2>&1

# COMPARISON WITH THE STATED RATES
python3 flow/release/check_rates.py "$out/run.log" "$out/top_rates.log" > build/release/rates.md || status=1
cat build/release/rates.md
exit $status
