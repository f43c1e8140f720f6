#!/usr/bin/env bash
set -uo pipefail

out=build/release/evidence
rtl_log=build/release/smoke/rtl_run.log
options_file=build/release/smoke/options.txt
mkdir -p "$out"
rm -f "$out/netlist_run.log" "$out/compare.md"
if [ ! -f "$rtl_log" ] || [ ! -f "$options_file" ]; then
  echo "problem: $rtl_log or $options_file is missing, so release-smoke has not run"
  exit 1
fi

# NETLIST WITH ONE LUT INVERTED
# The LUT feeds bit 0 of the snapshot sample index, which reaches SNAPSHOT_STATUS.first_index.
python3 flow/release/plant_lut.py build/synth/fusilier.json "$out/fusilier.json" \
  u_host.capture_window.chosen_index 0 || exit 1
flow/release/build_netlist_sim.sh "$out/fusilier.json" "$out" || exit 1
"$out/obj/Vnetlist_smoke_tb" $(cat "$options_file") > "$out/netlist_run.log" 2>&1

# THE COMPARISON MUST FAIL
python3 flow/release/compare_smoke.py "$rtl_log" "$out/netlist_run.log" > "$out/compare.md"
status=$?
grep -E "^(problem|[0-9]+ records)" "$out/compare.md"
grep -E "^(RESULT|ACTIVITY frames)" "$out/netlist_run.log"
if [ $status -eq 0 ] || ! grep -q "^problem: record .* differs" "$out/compare.md"; then
  echo "problem: the comparison passed a netlist with an inverted LUT"
  exit 1
fi
echo "self-test: the comparison fails on the netlist with an inverted LUT"
