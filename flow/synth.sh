#!/usr/bin/env bash
set -euo pipefail

out=$1
shift
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -D FSIC_FUSED_CARRY tb/dev/remod/ccu2c_stub.sv --blackboxed-module CCU2C --top fusilier_top $*
  synth_ecp5 -nowidelut -top fusilier_top -json $out/fusilier.json
  tee -q -o $out/utilization.txt stat
"
