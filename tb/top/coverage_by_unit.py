#!/usr/bin/env python3
"""Line coverage of the RTL per unit folder from a Verilator coverage.dat."""
import collections
import re
import sys

path = sys.argv[1]
points = collections.defaultdict(lambda: [0, 0])
try:
    lines = open(path, encoding="latin-1").read().splitlines()
except OSError as error:
    sys.exit(f"coverage_by_unit: {error}")

parsed = 0
for line in lines:
    if not line.startswith("C '"):
        continue
    match = re.match(r"C '(.*)' (\d+)$", line)
    if not match:
        sys.exit(f"coverage_by_unit: unparsed line: {line[:80]}")
    fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
    source = fields.get("f", "")
    if "/rtl/" not in source:
        continue
    unit = source.split("/rtl/")[1].split("/")[0]
    points[unit][0] += 1
    points[unit][1] += int(match.group(2)) > 0
    parsed += 1

if parsed == 0:
    sys.exit("coverage_by_unit: no RTL coverage points found")

total = [0, 0]
print(f"{'unit':<12} {'points':>7} {'covered':>8} {'percent':>8}")
for unit in sorted(points):
    count, covered = points[unit]
    total[0] += count
    total[1] += covered
    print(f"{unit:<12} {count:>7} {covered:>8} {100.0 * covered / count:>7.1f}%")
print(f"{'all':<12} {total[0]:>7} {total[1]:>8} {100.0 * total[1] / total[0]:>7.1f}%")
