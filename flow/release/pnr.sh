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

# SUMMARY
python3 flow/release/collect_pnr.py "$grade" "$out/pnr_grade$grade.start" $seeds > "$out/pnr-grade$grade.md" || status=1

# PINS AND I/O TYPES IN THE ROUTED IMAGE
{
  echo
  echo "## Pins in the routed image, grade $grade"
  echo
  echo '```'
  for seed in $seeds; do
    python3 flow/release/check_routed_pins.py "build/pnr/grade${grade}_seed${seed}" > "$out/pins_grade${grade}_seed${seed}.txt" || status=1
    grep -E '^(problem: |[0-9]+ ports checked)' "$out/pins_grade${grade}_seed${seed}.txt"
  done
  echo '```'
} >> "$out/pnr-grade$grade.md"
cat "$out/pnr-grade$grade.md"
exit $status
