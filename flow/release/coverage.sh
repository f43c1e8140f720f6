#!/usr/bin/env bash
set -uo pipefail

out=build/release/coverage
mkdir -p "$out"
rm -f "$out"/*.dat "$out"/*.info
touch "$out/start"
status=0

# TOP-LEVEL TESTBENCH
if [ -f tb/top/Makefile ] && make -s -C tb/top -n coverage > /dev/null 2>&1; then
  make -C tb/top coverage || { echo "problem: the top-level coverage run failed"; status=1; }
else
  echo "problem: tb/top has no coverage target, so the top-level testbench is not measured"
  status=1
fi

# UNIT TESTBENCHES
# A unit run that fails still leaves its coverage data, which is merged, but the step fails.
for unit in tb/unit/*/; do
  if [ -f "$unit/Makefile" ] && make -s -C "$unit" -n coverage > /dev/null 2>&1; then
    make -C "$unit" coverage || { echo "problem: coverage run of $unit failed"; status=1; }
  else
    echo "problem: $unit has no coverage target"
    status=1
  fi
done

# MERGE
mapfile -t data < <(find build/unit build/top_tb -name '*.dat' ! -name '*__verFiles.dat' -newer "$out/start" 2> /dev/null | sort)
echo "merging ${#data[@]} coverage files:"
printf '  %s\n' "${data[@]}"
if [ ${#data[@]} -eq 0 ]; then
  echo "problem: no coverage data was written"
  exit 1
fi
verilator_coverage --write "$out/merged.dat" --write-info "$out/merged.info" "${data[@]}" || exit 1

# REPORT PER RTL DIRECTORY
python3 flow/release/coverage_report.py "$out/merged.info" 90 > build/release/coverage.md || status=1
cat build/release/coverage.md
exit $status
