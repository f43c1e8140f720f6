#!/usr/bin/env bash
set -euo pipefail

out=$1
shift
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -D FSIC_FUSED_CARRY tb/dev/remod/ccu2c_stub.sv --blackboxed-module CCU2C --top fusilier_top $*
  synth_ecp5 -nowidelut -top fusilier_top
  write_json $out/unfolded.json
  techmap -map flow/ccu2c_fold.v t:CCU2C
  chtype -map FSIC_CCU2C_FOLDED CCU2C
  write_json $out/fusilier.json
  tee -q -o $out/utilization.txt stat
"

# CARRY INPUTS TIED LOW
# flow/ccu2c_fold.v ties them high with the tables rewritten. Every rewritten cell is compared
# with its original, and the comparison must catch a corrupted table.
python3 flow/check_ccu2c_fold.py "$out/unfolded.json" "$out/fusilier.json"
python3 flow/check_ccu2c_fold.py "$out/unfolded.json" "$out/fusilier.json" --self-test
rm "$out/unfolded.json"
