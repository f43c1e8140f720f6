#!/usr/bin/env python3
"""Line coverage of the RTL per unit folder from a Verilator coverage.dat."""
import collections
import re
import sys

path = sys.argv[1]
points = collections.defaultdict(lambda: [0, 0])
sources = collections.defaultdict(bool)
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
    hit = int(match.group(2)) > 0
    points[unit][0] += 1
    points[unit][1] += hit
    key = (unit, source.split("/rtl/")[1], fields.get("l"), fields.get("n"), fields.get("o"), fields.get("t"))
    sources[key] = sources[key] or hit
    parsed += 1

if parsed == 0:
    sys.exit("coverage_by_unit: no RTL coverage points found")

by_source = collections.defaultdict(lambda: [0, 0])
for (unit, *_), hit in sources.items():
    by_source[unit][0] += 1
    by_source[unit][1] += hit


def table(title, counts):
    total = [0, 0]
    print(title)
    print(f"{'unit':<12} {'points':>7} {'covered':>8} {'percent':>8}")
    for unit in sorted(counts):
        count, covered = counts[unit]
        total[0] += count
        total[1] += covered
        print(f"{unit:<12} {count:>7} {covered:>8} {100.0 * covered / count:>7.1f}%")
    print(f"{'all':<12} {total[0]:>7} {total[1]:>8} {100.0 * total[1] / total[0]:>7.1f}%")


# Unit and top-level runs name their instances differently, so a merge of both is judged by source points.
table("every instance", points)
table("any instance", by_source)
