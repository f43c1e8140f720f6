#!/usr/bin/env python3
import csv
import re
import sys
from collections import Counter, defaultdict

# Cells are given to a unit by the instance path at the start of their name. Yosys names a
# flattened cell after a net it connects, so cells at a unit boundary can land in the neighbour.
UNITS = [
    ("Front end", 1, r"u_(?:capture|correction|sample_fifo)\."),
    ("Link demodulator", 12, r"u_core\.g_link\[\d+\]\.g_pass\[\d+\]\.u_demodulator\."),
    ("Remodulator", 8, r"u_core\.g_stage\[\d+\]\.g_remodulator\[\d+\]\.u_remodulator\."),
    ("Estimator", 4, r"u_core\.g_link\[\d+\]\.u_estimator\."),
    ("Residual subtractor", 2, r"u_core\.g_stage\[\d+\]\.u_subtractor\."),
    ("Deframer", 4, r"u_link_layer\.gen_deframer\[\d+\]\."),
    ("Ethernet MAC", 1, r"u_link_layer\."),
    ("Host interface with snapshot", 1, r"u_host\."),
    ("Clocks and resets", 1, r"u_clocks\."),
    ("Packer carry cells, no unit name", 1, r"\$nextpnr_"),
]
KINDS = [("TRELLIS_COMB", "logic cells"), ("TRELLIS_FF", "flip-flops"),
         ("DP16KD", "EBRs"), ("MULT18X18D", "multipliers")]


def spread(instances, kind, number):
    if len(instances) != number:
        return f"{sum(counts[kind] for counts in instances.values()) / number:,.0f}"
    low = min(counts[kind] for counts in instances.values())
    high = max(counts[kind] for counts in instances.values())
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_resources.py PLACEMENT_CSV")
    counts = defaultdict(Counter)
    instances = defaultdict(lambda: defaultdict(Counter))
    with open(sys.argv[1], newline="") as handle:
        for row in csv.reader(handle):
            if len(row) != 4:
                sys.exit(f"unit_resources: cannot parse placement row {row}")
            name, kind = row[0], row[1]
            unit, instance = "Top-level net names", ""
            for candidate, _, pattern in UNITS:
                match = re.match(pattern, name)
                if match:
                    unit, instance = candidate, match.group(0)
                    break
            counts[unit][kind] += 1
            instances[unit][instance][kind] += 1

    if not counts:
        sys.exit(f"unit_resources: {sys.argv[1]} lists no cell")

    print("| Unit | Count | " + " | ".join(f"{label} each" for _, label in KINDS) + " | "
          + " | ".join(label for _, label in KINDS) + " |")
    rows = [(unit, number) for unit, number, _ in UNITS] + [("Top-level net names", 1)]
    total = Counter()
    for unit, number in rows:
        each = " | ".join(spread(instances[unit], kind, number) for kind, _ in KINDS)
        whole = " | ".join(f"{counts[unit][kind]:,}" for kind, _ in KINDS)
        print(f"| {unit} | {number} | {each} | {whole} |")
        total.update(counts[unit])
    print("| Total | | | | | | " + " | ".join(f"{total[kind]:,}" for kind, _ in KINDS) + " |")


if __name__ == "__main__":
    sys.exit(main())
