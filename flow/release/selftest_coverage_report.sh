#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The report finds the RTL from its own place, so a copy of it is run in a tree of its own.
tree=build/coverage_report_selftest
rm -rf "$tree"
mkdir -p "$tree/flow/release" "$tree/rtl/alpha/deep"
cp flow/release/coverage_report.py "$tree/flow/release/"
folder=$(realpath "$tree/rtl/alpha")

# BAD INPUT
# One module file is measured at 100 %. A module in a file named like a package and a module in a
# sub-folder are not measured, so the folder must fail. The package and the module of instances
# have no coverage points.
body='  logic q;\n  always_ff @(posedge clk) q <= !q;\n'
printf "// Core.\nmodule core (input logic clk);\n$body""endmodule\n" > "$folder/core.sv"
printf 'package types_pkg;\n  localparam int WIDTH = 8;\nendpackage\n' > "$folder/types_pkg.sv"
printf "// Wrapper.\nmodule wrapped_pkg (input logic clk);\n$body""endmodule\n" > "$folder/wrapped_pkg.sv"
printf "// Leaf.\nmodule leaf (input logic clk);\n$body""endmodule\n" > "$folder/deep/leaf.sv"
printf '// Shell.\nmodule shell (input logic clk);\n  core inner (.clk);\nendmodule\n' > "$folder/shell.sv"
printf 'TN:selftest\nSF:%s/core.sv\nDA:2,5\nDA:3,1\nend_of_record\n' "$folder" > "$tree/bad.info"

python3 "$tree/flow/release/coverage_report.py" "$tree/bad.info" 90 > "$tree/bad.md"
bad_status=$?
grep problem "$tree/bad.md"

# GOOD INPUT
# The same tree with every module file measured and one line of thirteen missed.
{
  printf 'TN:selftest\n'
  printf 'SF:%s/core.sv\nDA:2,5\nDA:3,1\nend_of_record\n' "$folder"
  printf 'SF:%s/wrapped_pkg.sv\nDA:2,1\nend_of_record\n' "$folder"
  printf 'SF:%s/deep/leaf.sv\n' "$folder"
  for line in 1 2 3 4 5 6 7 8 9; do printf 'DA:%d,1\n' "$line"; done
  printf 'DA:10,0\nend_of_record\n'
} > "$tree/good.info"
python3 "$tree/flow/release/coverage_report.py" "$tree/good.info" 90 > "$tree/good.md"
good_status=$?
grep '^| rtl/alpha |' "$tree/good.md"

passed=0
if [ $bad_status -ne 0 ] && grep -q 'not measured: leaf.sv, wrapped_pkg.sv' "$tree/bad.md"; then
  passed=$((passed + 1))
else
  echo "FAIL unmeasured module files are caught"
fi
if [ $good_status -eq 0 ] && grep -q '^| rtl/alpha | 3 of 5 | 12 | 13 | 92.3 % | pass |' "$tree/good.md"; then
  passed=$((passed + 1))
else
  echo "FAIL a measured folder at 92.3 % passes with its package and its module of instances left uncounted"
fi
echo "$passed passed, $((2 - passed)) failed"
[ $passed -eq 2 ]
