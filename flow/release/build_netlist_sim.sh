#!/usr/bin/env bash
set -euo pipefail

json=$1
out=$2
cells=/usr/local/share/yosys/ecp5
models="tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v tb/netlist/EHXPLLL.v
        tb/sim_prims/IDDRX1F.sv tb/sim_prims/ODDRX1F.sv tb/sim_prims/DELAYF.sv tb/sim_prims/DCCA.sv"
mkdir -p "$out"

# CELL-LEVEL NETLIST
# The empty boxes of the library cells are deleted so that the simulation models define them. The MDIO
# tristate is a yosys gate without an ECP5 model, so it goes back to a conditional assignment.
yosys -q -l "$out/cells_yosys.log" -p "
  read_json $json
  delete =A:blackbox
  techmap -map +/simcells.v t:\$_TBUF_
  write_verilog -noattr $out/fusilier_cells.v
"

# PHY RESET COUNT END
# The harness forces the Q net of the count's terminal flip-flop to shorten the power-on PHY reset. A netlist
# without that net stops the build here, because its runs would see no frame at all.
python3 flow/release/phy_reset_net.py netlist "$out/fusilier_cells.v" --out "$out/phy_reset_net.vh" \
  || { echo "problem: the PHY reset count net was not found in the netlist"; exit 1; }

# VERILATOR MODEL
# gcc runs at -O1 as for the RTL. Parsing the 31 MB model header takes most of each compile here.
# The smoke run of the netlist was not timed at -O2.
jobs=${NETLIST_JOBS:-3}
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $jobs \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  --top-module netlist_smoke_tb -Mdir "$out/obj" -I$cells \
  "$out/phy_reset_net.vh" tb/netlist/netlist_smoke_tb.sv $cells/common_sim.vh $cells/ccu2c_sim.vh $models "$out/fusilier_cells.v" \
  > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; echo "problem: the netlist model did not build"; exit 1; }
