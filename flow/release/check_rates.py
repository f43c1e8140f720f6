#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# name, stated value, allowed relative error
STATED = [("fifo_write", 40.0, 0.001, "Msps"), ("fifo_read", 40.0, 0.001, "Msps")]
STATED += [(f"symbols link {link} pass {number}", 10.0, 0.001, "Msym/s") for link in range(4) for number in range(1, 4)]
STATED += [("datagrams", 4.0, 0.1, "per frame period")]
LINE = re.compile(r"^RATE (.+?) (-?[\d.]+) (Msps|Msym/s|per frame period)$")


def main():
    run = Path(sys.argv[1])
    if not run.is_file():
        sys.exit(f"check_rates: {run} is missing")
    measured = {}
    window = None
    for line in run.read_text(errors="replace").splitlines():
        if match := LINE.match(line):
            measured[match[1]] = float(match[2])
        elif match := re.match(r"^RATE window ([\d.]+) us$", line):
            window = float(match[1])
    passed = bool(re.search(r"^RESULT PASS", run.read_text(errors="replace"), re.M))

    problems = []
    if window is None:
        problems.append(f"{run} has no rate window, so the run did not reach its end")
    if not passed:
        problems.append(f"{run} has no passing RESULT line")
    print("## Full-length rates\n")
    print(f"RTL in Verilator at the pins, slots per frame 12, measured over {window or 0:.1f} us after dsp leaves reset.\n")
    print("| Quantity | Stated | Measured | Verdict |\n|---|---|---|---|")
    for name, value, tolerance, unit in STATED:
        got = measured.get(name)
        good = got is not None and abs(got - value) <= tolerance * value
        if not good:
            problems.append(f"{name}: {'not measured' if got is None else f'{got:.4f} {unit}'}, stated {value} {unit}")
        shown = "not measured" if got is None else f"{got:.4f}"
        print(f"| {name} | {value} {unit} | {shown} | {'pass' if good else 'fail'} |")
    if len(sys.argv) > 2 and not Path(sys.argv[2]).is_file():
        problems.append("no top-level full-length run with the model's composite")
    print()
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
