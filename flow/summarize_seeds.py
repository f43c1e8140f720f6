#!/usr/bin/env python3
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    grade = sys.argv[1]
    seeds = sys.argv[2:]
    committed = (ROOT / "flow/seed.txt").read_text().strip()
    met = {}
    for seed in seeds:
        out = ROOT / f"build/pnr/grade{grade}_seed{seed}"
        timing = out / "timing.txt"
        crossings = out / "crossings.txt"
        if not timing.is_file() or not crossings.is_file():
            print(f"seed {seed}: no timing or crossing summary, counted as failed")
            met[seed] = False
            continue
        # a crossing summary without its closing count means the check did not run to the end
        crossing_text = crossings.read_text()
        finished = "crossing endpoints in the routed design" in crossing_text
        ok = "problem:" not in timing.read_text() and "problem:" not in crossing_text and finished
        if not finished:
            print(f"seed {seed}: the crossing check did not finish, counted as failed")
        met[seed] = ok
        print(f"seed {seed}: {'met' if ok else 'not met'}")
        print("    " + timing.read_text().replace("\n", "\n    ").rstrip())
    others = [seed for seed in seeds if seed != committed]
    release = met.get(committed, False) and any(met[seed] for seed in others)
    print(f"grade {grade}: committed seed {committed} {'met' if met.get(committed) else 'not met'}, "
          f"{sum(met[s] for s in others)} of {len(others)} other seeds met")
    return 0 if release else 1


if __name__ == "__main__":
    sys.exit(main())
