#!/usr/bin/env bash
set -uo pipefail

mkdir -p build
passed=0
failed=0

# SYNTHESIS
if make synth > build/synth_pack.log 2>&1; then
  echo "PASS synthesis of the whole design"
  passed=$((passed + 1))
else
  echo "FAIL synthesis of the whole design"
  tail -20 build/synth_pack.log
  failed=$((failed + 1))
fi

# PACKING FOR THE DEVICE
if [ $failed -eq 0 ] && make pack >> build/synth_pack.log 2>&1; then
  echo "PASS packing for the LFE5U-85F"
  passed=$((passed + 1))
else
  echo "FAIL packing for the LFE5U-85F"
  grep -E "of|problem" build/synth_pack.log | tail -8
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
