#!/usr/bin/env bash
set -uo pipefail

obj=$1
shift

# RTL IN VERILATOR
# The same plain-Verilog EHXPLLL model is used as for the netlist, so both runs see identical clocks.
# gcc runs at -O1 because at the default -Os this model took 8 minutes to compile instead of 45 s.
mkdir -p "$obj"
python3 flow/release/phy_reset_net.py rtl --out "$obj/phy_reset_net.vh" || exit 1
packages=$(find rtl -name '*_pkg.sv' | sort)
sources=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" "$@" \
  --top-module netlist_smoke_tb -Mdir "$obj" \
  tb/netlist/EHXPLLL.v tb/sim_prims/IDDRX1F.sv tb/sim_prims/ODDRX1F.sv tb/sim_prims/DELAYF.sv tb/sim_prims/DCCA.sv \
  $packages $sources "$obj/phy_reset_net.vh" tb/netlist/netlist_smoke_tb.sv
