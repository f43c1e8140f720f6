#!/usr/bin/env bash
set -uo pipefail

out=build/release/coverage
mkdir -p "$out"
rm -f "$out"/*.dat "$out"/*.info
touch "$out/start"
status=0

# A dry run (make -n) still runs every recipe line that calls $(MAKE), so a target is looked up in the
# database that make prints instead. That make exits non-zero, because .DEFAULT has no rule.
has_coverage_target() {
  local rules
  [ -f "$1/Makefile" ] || return 1
  rules=$(make -C "$1" -pq .DEFAULT 2> /dev/null || true)
  grep -q '^coverage:' <<< "$rules"
}

# TOP-LEVEL TESTBENCH
if has_coverage_target tb/top; then
  make -C tb/top coverage || { echo "problem: the top-level coverage run failed"; status=1; }
else
  echo "problem: tb/top has no coverage target, so the top-level testbench is not measured"
  status=1
fi

# UNIT TESTBENCHES
# Each run is held to the known misses of its CI check (<unit>-unit), so a listed miss passes and any
# other failure fails the step. A failing run still leaves its coverage data, which is merged.
for unit in tb/unit/*/; do
  if has_coverage_target "$unit"; then
    python3 flow/expect_misses.py "$(basename "$unit")-unit" -- make -C "$unit" coverage \
      || { echo "problem: coverage run of $unit failed"; status=1; }
  else
    echo "problem: $unit has no coverage target"
    status=1
  fi
done

# MERGE
# all.dat of tb/top merges whatever unit files were on disk before this step, so it is left out.
mapfile -t data < <(find build/unit build/top_tb -name '*.dat' ! -name '*__verFiles.dat' ! -path build/top_tb/coverage/all.dat \
  -newer "$out/start" 2> /dev/null | sort)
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
