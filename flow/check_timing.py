#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FMAX = re.compile(r"Max frequency for clock\s+'(?P<net>[^']+)':\s+(?P<mhz>[\d.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
HOLD = re.compile(r"Hold/min time violation")
IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}


def read_clocks():
    clocks = []
    for line in (ROOT / "constraints/clocks.csv").read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("clock,"):
            continue
        name, pattern, mhz = [field.strip() for field in line.split(",")]
        clocks.append((name, re.compile(pattern), float(mhz)))
    return clocks


def main():
    out = Path(sys.argv[1])
    log = out / "nextpnr.log"
    report = out / "report.json"
    problems = []
    if not log.is_file():
        sys.exit(f"check_timing: {log} is missing")
    text = log.read_text(errors="replace")
    if "Routing complete" not in text:
        problems.append("the log shows no completed routing")

    loads = []
    loads_file = out / "clock_loads.csv"
    if loads_file.is_file():
        loads = [(net, kind, int(count)) for net, kind, count in
                 (line.rsplit(",", 2) for line in loads_file.read_text().splitlines() if line)]
    else:
        problems.append(f"{loads_file} is missing")

    # LAST ANALYSIS WINS
    achieved = {}
    for match in FMAX.finditer(text):
        achieved[match["net"]] = (float(match["mhz"]), float(match["target"]), match["verdict"])
    if report.is_file():
        for net, entry in json.loads(report.read_text()).get("fmax", {}).items():
            achieved[net] = (entry["achieved"], float(entry["constraint"]),
                             "PASS" if entry["achieved"] >= entry["constraint"] else "FAIL")
    else:
        problems.append(f"{report} is missing")

    lines = []
    matched = set()
    for name, pattern, mhz in read_clocks():
        nets = [net for net in achieved if pattern.search(net)]
        if not nets:
            # A clock that drives only I/O registers, such as the TXC copy, has no Fmax line.
            kinds = {kind: count for net, kind, count in loads if pattern.search(net)}
            if kinds and set(kinds) <= IO_REGISTERS:
                listing = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                lines.append(f"{name:10s} {mhz:7.2f} MHz required, no register paths (drives {listing})")
            else:
                problems.append(f"clock {name} is not in the timing report")
                lines.append(f"{name:10s} {mhz:7.2f} MHz required, not reported")
            continue
        for net in nets:
            matched.add(net)
            value, target, verdict = achieved[net]
            if target + 1e-6 < mhz:
                problems.append(f"clock {name} constrained at {target} MHz, below the required {mhz} MHz")
            if value < mhz:
                problems.append(f"clock {name} reaches {value:.2f} MHz, below {mhz} MHz")
            lines.append(f"{name:10s} {mhz:7.2f} MHz required, {value:7.2f} MHz achieved ({net})")
    for net in sorted(set(achieved) - matched):
        problems.append(f"clock net {net} is in the report but not in constraints/clocks.csv")

    holds = [line for line in text.splitlines() if HOLD.search(line)]
    lines.append(f"hold: {len(holds)} violation lines")
    problems.extend(holds[:10])

    summary = "\n".join(lines + [f"problem: {problem}" for problem in problems]) + "\n"
    (out / "timing.txt").write_text(summary)
    print(summary, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
