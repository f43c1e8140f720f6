#!/usr/bin/env bash
set -uo pipefail

grade=$1
shift
seeds="$*"
out=build/release
mkdir -p "$out"
touch "$out/pnr.start"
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
python3 flow/release/collect_pnr.py "$grade" "$out/pnr.start" $seeds > "$out/pnr.md" || status=1
cat "$out/pnr.md"
exit $status
