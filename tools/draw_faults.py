#!/usr/bin/env python3
import argparse
import csv
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/faults.csv"
FIELDS = ["id", "file", "line", "operator", "check", "status"]

# FAULT OPERATORS
# Each takes a line and returns it with one fault, or None where it does not apply.
def swap_first(old, new):
    def operator(line):
        return line.replace(old, new, 1) if old in line else None
    return operator


def increment_constant(line):
    match = re.search(r"(?<![\w'\[:])(\d+)(?![\w'\]:.])", line)
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start()] + str(value + 1) + line[match.end():]


def drop_inversion(line):
    match = re.search(r"[~!](?!=)", line)
    if not match:
        return None
    return line[:match.start()] + line[match.end():]


def halve_frequency(line):
    match = re.search(r"FREQUENCY (PORT|NET) \"[^\"]+\" ([\d.]+) MHZ", line)
    if not match:
        return None
    value = float(match.group(2))
    return line[:match.start(2)] + f"{value / 2:g}" + line[match.end(2):]


def change_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "eq-to-ne": swap_first(" == ", " != "),
    "ne-to-eq": swap_first(" != ", " == "),
    "plus-to-minus": swap_first(" + ", " - "),
    "minus-to-plus": swap_first(" - ", " + "),
    "and-to-or": swap_first(" && ", " || "),
    "or-to-and": swap_first(" || ", " && "),
    "bitand-to-bitor": swap_first(" & ", " | "),
    "bitor-to-bitand": swap_first(" | ", " & "),
    "drop-inversion": drop_inversion,
    "increment-constant": increment_constant,
    "halve-frequency": halve_frequency,
    "change-io-type": change_io_type,
}


def candidate(line):
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Draw lines and faults for the planted-fault check; rows are only added.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--check", required=True, help="name of the check in tests/checks.txt that must catch them")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    if TABLE.is_file():
        with TABLE.open() as handle:
            rows = list(csv.DictReader(handle))
    rng = random.Random(args.seed)

    pool = []
    for name in args.files:
        for text in (ROOT / name).read_text().splitlines():
            if not candidate(text):
                continue
            usable = [op for op, function in OPERATORS.items() if function(text) not in (None, text)]
            if usable and sum(1 for other in (ROOT / name).read_text().splitlines() if other.strip() == text.strip()) == 1:
                pool.append((name, text.strip(), usable))
    if len(pool) < args.count:
        sys.exit("draw_faults: not enough lines with an applicable operator")

    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    for name, text, usable in rng.sample(pool, args.count):
        rows.append({"id": str(next_id), "file": name, "line": text, "operator": rng.choice(usable),
                     "check": args.check, "status": "active"})
        next_id += 1

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} rows in {TABLE.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
