#!/bin/sh
set -eu
build=$1
grade=$2
shift 2
json=$build/link_demodulator.json
test -s "$json" || { echo "ooc: missing netlist $json" >&2; exit 1; }
routed=$build/grade$grade
mkdir -p "$routed"

for seed in "$@"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context --placer static --freq 107 \
    --seed "$seed" --json "$json" --report "$routed/ooc_seed$seed.json" --detailed-timing-report \
    > "$routed/ooc_seed$seed.log" 2>&1 &
done
wait

status=0
printf '%-6s %8s %8s %6s %6s %10s\n' seed LUT4 FF EBR MULT Fmax_MHz
for seed in "$@"; do
  log=$routed/ooc_seed$seed.log
  fmax=$(grep -o "Max frequency for clock '[^']*': [0-9.]* MHz" "$log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz/\1/')
  luts=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  flops=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ebrs=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  mults=$(sed -n 's/.*MULT18X18D: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  if [ -z "$fmax" ] || [ -z "$luts" ] || [ -z "$flops" ] || [ -z "$ebrs" ] || [ -z "$mults" ]; then
    echo "ooc: seed $seed did not report utilisation and Fmax, see $log" >&2
    status=1
    continue
  fi
  printf '%-6s %8s %8s %6s %6s %10s\n' "$seed" "$luts" "$flops" "$ebrs" "$mults" "$fmax"
  if [ "$(echo "$fmax < 107" | bc)" = 1 ]; then
    echo "ooc: seed $seed misses 107 MHz" >&2
    status=1
  fi
done
exit $status
