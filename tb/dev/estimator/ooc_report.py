#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TARGET_MHZ = 107.0


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ooc_report.py BUILD_DIR SEED...")
    build = Path(sys.argv[1])
    failed = False
    print(f"{'seed':>4} {'comb':>6} {'ff':>6} {'ebr':>4} {'mult':>4} {'fmax MHz':>9}")
    for seed in sys.argv[2:]:
        log = build / f"pnr_{seed}.log"
        if not log.exists():
            print(f"{seed:>4} missing {log}")
            failed = True
            continue
        text = log.read_text()
        usage = {}
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
            found = re.findall(rf"{cell}:\s+(\d+)/\s*\d+", text)
            usage[cell] = int(found[-1]) if found else None
        fmax = re.findall(r"Max frequency for clock\s+'[^']+':\s+([\d.]+) MHz", text)
        if not fmax or None in usage.values():
            print(f"{seed:>4} report incomplete in {log}")
            failed = True
            continue
        value = float(fmax[-1])
        print(f"{seed:>4} {usage['TRELLIS_COMB']:>6} {usage['TRELLIS_FF']:>6} {usage['DP16KD']:>4} "
              f"{usage['MULT18X18D']:>4} {value:>9.2f}")
        if value < TARGET_MHZ:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
