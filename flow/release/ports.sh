#!/usr/bin/env bash
set -uo pipefail

status=0

# NETLIST PORTS AGAINST THE LPF
python3 flow/release/check_ports.py build/release/netlist/fusilier_flat.v constraints/fusilier.lpf > build/release/ports.txt || status=1
cat build/release/ports.txt

# PIN PLAN AGAINST THE PACKAGE
python3 tools/gen_pinout.py --check || { echo "problem: the pin plan check failed"; status=1; }

{
  echo "## Pins and I/O standards"
  echo
  echo '```'
  cat build/release/ports.txt
  echo '```'
} > build/release/ports.md
exit $status
