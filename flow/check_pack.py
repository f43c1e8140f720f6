#!/usr/bin/env python3
import json
import sys
from pathlib import Path

DEVICE = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}


def main():
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"check_pack: {path} is missing")
    used = json.loads(path.read_text()).get("utilization")
    if not used:
        sys.exit("check_pack: the report has no utilization section")
    problems = []
    for kind, limit in DEVICE.items():
        if kind not in used:
            problems.append(f"{kind} is not in the utilization report")
            continue
        count, available = used[kind]["used"], used[kind]["available"]
        print(f"{kind:14s} {count:6d} of {available:6d}")
        if available != limit:
            problems.append(f"{kind}: the report offers {available}, the LFE5U-85F has {limit}")
        if count > available:
            problems.append(f"{kind}: {count} used, {available} available")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
