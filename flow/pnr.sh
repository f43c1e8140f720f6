#!/usr/bin/env bash
set -uo pipefail

json=$1
grade=$2
seed=$3
out=$4
mkdir -p "$out"

# PLACE AND ROUTE
# The placement and clock loads are dumped before routing, which moves no cell, so that a run
# whose routing does not finish still leaves its picture. The time limit turns a router that
# does not converge into a failure. router1 is used because router2 kept circling at a few
# dozen overused wires on a trial image that router1 finished. flow/floorplan.py binds every EBR
# and multiplier next to its unit's anchor in constraints/floorplan.csv before placement, and the
# capture logic beside the ADC pins (constraints/pinned.csv). With
# the hard blocks bound, the timing-driven placer and router1 finish the whole image in about
# half an hour of routing; without the floorplan, timing drive left router1 unfinished.
# The time limit runs in the foreground, so that nextpnr stays in the caller's process group and
# a release step that times out stops it too.
PLACEMENT_CSV="$out/placement.csv" CLOCK_LOADS_CSV="$out/clock_loads.csv" CLOCK_BUFFERS_CSV="$out/clock_buffers.csv" \
timeout --foreground "${PNR_TIME_LIMIT:-14400}" nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" \
  --json "$json" --lpf constraints/fusilier.lpf \
  --placer static --router router1 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/fusilier.config" \
  --pre-place flow/floorplan.py --pre-route flow/dump_placement.py --post-route flow/dump_clock_buffers.py \
  -l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1
route=$?
echo "nextpnr exit $route" >> "$out/nextpnr.log"

# BITSTREAM
pack=1
if [ -f "$out/fusilier.config" ]; then
  ecppack --compress "$out/fusilier.config" "$out/fusilier.bit" > "$out/ecppack.log" 2>&1
  pack=$?
fi

# CHECKS
python3 flow/check_timing.py "$out"
timing=$?
python3 flow/check_crossings.py "$out/report.json" constraints/crossings.csv > "$out/crossings.txt"
crossings=$?
cat "$out/crossings.txt"
python3 flow/plot_placement.py "$out/placement.csv" "$out/placement.png"

# ADC CAPTURE BUDGET
python3 flow/check_capture_budget.py "$out" > "$out/capture_budget.txt"
capture=$?
cat "$out/capture_budget.txt"

echo "pnr grade $grade seed $seed: nextpnr $route, ecppack $pack, timing $timing, crossings $crossings, capture budget $capture"
[ $route -eq 0 ] && [ $pack -eq 0 ] && [ $timing -eq 0 ] && [ $crossings -eq 0 ] && [ $capture -eq 0 ]
