#!/usr/bin/env python3
import sys
from pathlib import Path

TITLES = {
    "synth": "Synthesis",
    "netlist": "Gate-level netlist and its Verilator model",
    "ports": "Pins and I/O standards",
    "smoke": "Netlist smoke test against the RTL",
    "fourstate": "Four-state runs after reset and through a datagram",
    "coverage": "Line coverage, 90 % per RTL directory",
    "rates": "Full-length rates",
}


def main():
    out, grades = Path(sys.argv[1]), sys.argv[2:]
    if not grades:
        sys.exit("summarize: no grade given")
    pnr_steps = [f"pnr-grade{grade}" for grade in grades]
    for grade, step in zip(grades, pnr_steps):
        TITLES[step] = f"Place and route on grade {grade}, committed seed and three others"
    STEPS = ["synth", "netlist"] + pnr_steps + ["ports", "smoke", "fourstate", "coverage", "rates"]
    lines = ["# Release checks", "", "| Step | Result | Log |", "|---|---|---|"]
    failed = 0
    for step in STEPS:
        status = out / f"{step}.status"
        if status.is_file():
            verdict = status.read_text().strip()
        else:
            verdict = "not run, counted as failed"
        if not verdict.startswith("pass"):
            failed += 1
        lines.append(f"| {TITLES[step]} | {verdict} | {out / (step + '.log')} |")
    lines.append("")
    lines.append(f"{failed} of {len(STEPS)} steps failed." if failed else "Every step passed.")
    for step in STEPS:
        section = out / f"{step}.md"
        if section.is_file():
            lines += ["", section.read_text().rstrip()]
    (out / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(STEPS) + 6]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
