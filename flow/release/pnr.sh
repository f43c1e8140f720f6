#!/usr/bin/env bash
set -uo pipefail

grade=$1
shift
seeds="$*"
out=build/release
mkdir -p "$out"
touch "$out/pnr_grade$grade.start"
status=0

# OPTIONS THAT LET A FAILURE PASS
if grep -nE -- '--timing-allow-fail|--lpf-allow-unconstrained|--ignore-loops|--ignore-rel-clk' flow/pnr.sh Makefile; then
  echo "problem: place and route is run with an option that lets a failure pass"
  status=1
fi

# ALL SEEDS SIDE BY SIDE
# The netlist is taken as it stands, because release-synth has just built it and an RTL edit
# in the meantime would otherwise start a second synthesis.
make -o build/synth/fusilier.json pnr-seeds GRADE="$grade" SEEDS="$seeds" || status=1

# PINS AND I/O TYPES IN THE ROUTED IMAGE
# Each seed that left a routed configuration in this run is checked; the summary counts a seed without
# one, or with a pin check that did not finish clean, as not met.
for seed in $seeds; do
  dir="build/pnr/grade${grade}_seed${seed}"
  pins="$out/pins_grade${grade}_seed${seed}.txt"
  rm -f "$pins"
  if [ "$dir/fusilier.config" -nt "$out/pnr_grade$grade.start" ]; then
    python3 flow/release/check_routed_pins.py "$dir" > "$pins" 2>&1
  fi
done

# SUMMARY AND RELEASE RULE
python3 flow/release/collect_pnr.py "$grade" "$out/pnr_grade$grade.start" $seeds > "$out/pnr-grade$grade.md" || status=1
cat "$out/pnr-grade$grade.md"
exit $status
