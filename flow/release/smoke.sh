#!/usr/bin/env bash
set -uo pipefail

out=build/release/smoke
vvp_file=build/release/netlist/netlist_smoke_tb.vvp
run_us=112
mkdir -p "$out"
if [ ! -f "$vvp_file" ]; then
  echo "problem: $vvp_file is missing"
  exit 1
fi

# RTL IN VERILATOR
# The same plain-Verilog EHXPLLL model is used as for the netlist, so both runs see identical clocks.
packages=$(find rtl -name '*_pkg.sv' | sort)
sources=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
  --top-module netlist_smoke_tb -Mdir "$out/rtl_obj" \
  tb/netlist/EHXPLLL.v tb/sim_prims/IDDRX1F.sv tb/sim_prims/ODDRX1F.sv tb/sim_prims/DELAYF.sv \
  $packages $sources tb/netlist/netlist_smoke_tb.sv > "$out/rtl_build.log" 2>&1 \
  || { tail -20 "$out/rtl_build.log"; echo "problem: the RTL smoke build failed"; exit 1; }
"$out/rtl_obj/Vnetlist_smoke_tb" +run_us=$run_us > "$out/rtl_run.log" 2>&1 &
rtl_pid=$!

# NETLIST IN ICARUS
vvp -n "$vvp_file" +run_us=$run_us > "$out/netlist_run.log" 2>&1
wait $rtl_pid

# COMPARISON
python3 flow/release/compare_smoke.py "$out/rtl_run.log" "$out/netlist_run.log" > build/release/smoke.md
status=$?
cat build/release/smoke.md
exit $status
