#!/usr/bin/env bash
set -uo pipefail

out=build/release/fourstate
vvp_file=build/release/netlist/netlist_smoke_tb.vvp
mkdir -p "$out"
status=0
if [ ! -f "$vvp_file" ]; then
  echo "problem: $vvp_file is missing"
  exit 1
fi

# SHORT RUN AFTER RESET
vvp -n "$vvp_file" +short=1 > "$out/run.log" 2>&1
grep -E "^(READ|WRITE|FAIL|RESULT)" "$out/run.log"
if ! grep -q "^RESULT PASS" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
  echo "problem: the four-state run did not pass"
  status=1
fi

# THE CHECK MUST SEE A FORCED X
vvp -n "$vvp_file" +short=1 +force_x=1 > "$out/forced.log" 2>&1
if grep -q "^FAIL irq_n is x" "$out/forced.log" && grep -q "^RESULT FAIL" "$out/forced.log"; then
  echo "self-test: an X forced on irq_n for 1 us is reported"
  grep -m 3 "^FAIL" "$out/forced.log"
else
  echo "problem: an X forced on irq_n was not reported, so the check proves nothing"
  status=1
fi

{
  echo "## Four-state run"
  echo
  echo "Gate-level netlist in Icarus, oscillator, DCO and RXC running, a register read and a write and read-back after reset."
  echo
  echo '```'
  grep -E "^(READ|WRITE|FAIL|RESULT)" "$out/run.log"
  echo '```'
  echo
  echo "Self-test with irq_n forced to X:"
  echo
  echo '```'
  grep -E "^(FAIL|RESULT)" "$out/forced.log" | head -4
  echo '```'
} > build/release/fourstate.md
exit $status
