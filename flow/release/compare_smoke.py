#!/usr/bin/env python3
import re
import sys
from pathlib import Path

RECORD = re.compile(r"^(READ|WRITE|ACTIVITY) ")
RESULT = re.compile(r"^RESULT (PASS|FAIL) after (\d+) us, (\d+) failures$")


def read_run(path):
    if not path.is_file():
        return None, [], [f"{path} is missing"]
    records, problems, result = [], [], None
    for line in path.read_text(errors="replace").splitlines():
        if RECORD.match(line):
            records.append(line.strip())
        elif match := RESULT.match(line):
            result = match[1]
        elif line.startswith("FAIL"):
            problems.append(line.strip())
    if result is None:
        problems.append(f"{path} has no RESULT line, so the run did not finish")
    elif result != "PASS":
        problems.append(f"{path} reports RESULT {result}")
    return result, records, problems


def main():
    rtl_path, netlist_path = Path(sys.argv[1]), Path(sys.argv[2])
    _, rtl, rtl_problems = read_run(rtl_path)
    _, netlist, netlist_problems = read_run(netlist_path)
    problems = [f"RTL: {problem}" for problem in rtl_problems] + [f"netlist: {problem}" for problem in netlist_problems]

    # RECORD BY RECORD
    rows = []
    for index in range(max(len(rtl), len(netlist))):
        left = rtl[index] if index < len(rtl) else "(none)"
        right = netlist[index] if index < len(netlist) else "(none)"
        same = left == right
        rows.append((left, right, same))
        if not same:
            problems.append(f"record {index + 1} differs: RTL '{left}', netlist '{right}'")
    if not rtl or not netlist:
        problems.append("no records to compare")

    print("## Netlist smoke test\n")
    print("| RTL (Verilator) | Netlist (Verilator) | Match |")
    print("|---|---|---|")
    for left, right, same in rows:
        print(f"| `{left}` | `{right}` | {'yes' if same else 'no'} |")
    print()
    for problem in problems:
        print(f"problem: {problem}")
    print(f"{len(rows)} records, {sum(not same for _, _, same in rows)} differ, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
