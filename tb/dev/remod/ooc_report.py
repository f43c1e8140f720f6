#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TARGET_MHZ = 107.0
FIELDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def read_log(path):
    text = Path(path).read_text()
    figures = {}
    for field in FIELDS:
        match = re.search(rf"Info:\s+{field}:\s+(\d+)/", text)
        if not match:
            raise ValueError(f"{path}: no {field} line in the utilisation report")
        figures[field] = int(match.group(1))
    # Only a figure after the router has finished counts, because nextpnr also prints the
    # placement estimate, and a log of a run still in progress must not pass
    routed = text.partition("Info: Routing complete.")[2]
    if not routed or "Program finished normally" not in routed:
        raise ValueError(f"{path}: routing did not complete")
    clocks = re.findall(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz", routed)
    if not clocks:
        raise ValueError(f"{path}: no routed Max frequency line")
    figures["clock"], figures["fmax"] = clocks[-1][0], float(clocks[-1][1])
    return figures


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ooc_report.py <nextpnr log> ...")
    failed = False
    print(f"{'log':44} {'COMB':>6} {'FF':>6} {'EBR':>4} {'MULT':>5} {'Fmax MHz':>9}")
    for path in sys.argv[1:]:
        try:
            figures = read_log(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        verdict = "ok" if figures["fmax"] >= TARGET_MHZ else "MISS"
        failed = failed or verdict != "ok"
        print(f"{Path(path).name:44} {figures['TRELLIS_COMB']:6} {figures['TRELLIS_FF']:6} "
              f"{figures['DP16KD']:4} {figures['MULT18X18D']:5} {figures['fmax']:9.2f} {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
