#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# STATED FIGURES
SLOT_US = 51.2
SLOTS = 12
FRAME_US = round(SLOT_US * SLOTS, 6)
SAMPLE_MSPS = 40.0
SYMBOL_MSYMS = 10.0
PAYLOAD_BYTES = 1428
WIRE_BYTE_TIMES = 1502
PORT_LIMIT_MBPS = 80.0
LINKS = 4
PASSES = 3
MIN_FRAMES = 8

DATAGRAM_RATE = 1.0e6 / FRAME_US
PAYLOAD_MBPS = PAYLOAD_BYTES * 8 * DATAGRAM_RATE / 1.0e6

# name: (unit, stated value or None, tolerance as a fraction, rule)
# rule is "near", "exact", "at_least", "report" or "below"
FIGURES = {
    "window_start": ("us", None, 0, "report"),
    "window_length": ("us", MIN_FRAMES * FRAME_US, 0, "at_least"),
    "frame_period": ("us", FRAME_US, 1e-6, "near"),
    "dco_words": ("Msps", SAMPLE_MSPS, 1e-3, "near"),
    "frontend_samples": ("Msps", SAMPLE_MSPS, 1e-3, "near"),
    "composite_samples": ("Msps", SAMPLE_MSPS, 1e-3, "near"),
    "total datagram_rate": ("per_s", LINKS * DATAGRAM_RATE, 1e-2, "near"),
    "total payload_rate": ("Mb/s", LINKS * PAYLOAD_MBPS, 1e-2, "near"),
}
for link in range(LINKS):
    FIGURES[f"link {link} locked_at"] = ("us", None, 0, "report")
    for number in range(1, PASSES + 1):
        FIGURES[f"link {link} pass {number} symbols"] = ("Msym/s", SYMBOL_MSYMS, 1e-3, "near")
        FIGURES[f"link {link} pass {number} locked"] = ("%", 100.0, 0, "exact" if number == PASSES else "report")
    FIGURES[f"link {link} datagrams"] = ("count", MIN_FRAMES, 0, "at_least")
    FIGURES[f"link {link} missing_frames"] = ("count", 0, 0, "exact")
    FIGURES[f"link {link} port_mismatches"] = ("count", 0, 0, "exact")
    FIGURES[f"link {link} wire_bytes_min"] = ("byte_times", WIRE_BYTE_TIMES, 0, "exact")
    FIGURES[f"link {link} wire_bytes_max"] = ("byte_times", WIRE_BYTE_TIMES, 0, "exact")
    FIGURES[f"link {link} payload_bytes_min"] = ("bytes", PAYLOAD_BYTES, 0, "exact")
    FIGURES[f"link {link} payload_bytes_max"] = ("bytes", PAYLOAD_BYTES, 0, "exact")
    FIGURES[f"link {link} datagram_rate"] = ("per_s", DATAGRAM_RATE, 1e-2, "near")
    FIGURES[f"link {link} payload_rate"] = ("Mb/s", PAYLOAD_MBPS, 1e-2, "near")

RATE_LINE = re.compile(r"^RATE ((?:link \d )?(?:pass \d )?(?:total )?[a-z_]+) (-?\d+(?:\.\d+)?) (\S+)$")
RESULT_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def judge(value, stated, tolerance, rule):
    if rule == "report":
        return True
    if rule == "at_least":
        return value >= stated
    if rule == "exact":
        return value == stated
    return abs(value - stated) <= tolerance * stated


def check(run):
    problems = []
    measured = {}
    result = None
    if not run.is_file():
        return [f"{run} is missing"], measured, result
    for number, line in enumerate(run.read_text(errors="replace").splitlines(), 1):
        if match := RESULT_LINE.match(line):
            result = (int(match[1]), int(match[2]))
        if not line.startswith("RATE"):
            continue
        match = RATE_LINE.match(line)
        if not match or match[1] not in FIGURES or match[3] != FIGURES[match[1]][0]:
            problems.append(f"unparsed line {number}: {line.strip()}")
        elif match[1] in measured:
            problems.append(f"line {number} repeats {match[1]}")
        else:
            measured[match[1]] = float(match[2])

    if result is None:
        problems.append("the testbench printed no result line, so the run did not finish")
    elif result[1] != 0 or result[0] == 0:
        problems.append(f"the testbench reports {result[0]} passed, {result[1]} failed")
    for name, (unit, stated, tolerance, rule) in FIGURES.items():
        if name not in measured:
            problems.append(f"{name}: not measured")
        elif not judge(measured[name], stated, tolerance, rule):
            problems.append(f"{name}: {measured[name]:g} {unit}, stated {stated:g} {unit}")
    total = measured.get("total payload_rate")
    if total is not None and total >= PORT_LIMIT_MBPS:
        problems.append(f"total payload_rate: {total:g} Mb/s, not under {PORT_LIMIT_MBPS:g} Mb/s")
    return problems, measured, result


def show(value, unit):
    return "not measured" if value is None else f"{value:g} {unit}"


def write_report(run, problems, measured, result):
    print("## Full-length rates\n")
    print(f"Run log {run}. Testbench result: " + ("none" if result is None else f"{result[0]} passed, {result[1]} failed")
          + ".\n")
    print("| Quantity | Stated | Measured | Verdict |\n|---|---|---|---|")
    for name, (unit, stated, tolerance, rule) in FIGURES.items():
        value = measured.get(name)
        if rule == "report":
            stated_text, verdict = "", "reported"
        else:
            bound = {"near": f" +/- {tolerance * 100:g} %", "at_least": " or more"}.get(rule, "")
            stated_text = f"{stated:g} {unit}{bound}"
            verdict = "pass" if value is not None and judge(value, stated, tolerance, rule) else "fail"
        print(f"| {name} | {stated_text} | {show(value, unit)} | {verdict} |")
    print()
    for problem in problems:
        print(f"problem: {problem}")
    print("rates: " + ("fail" if problems else "pass"))


# SELF-TEST
# The bad log has one malformed line, one figure left out, one value off and a failing result line.
# Each must be reported, and the good log, taken from a full run, must pass.
def self_test():
    cases = ROOT / "tests" / "cases"
    expected = ["unparsed line", "link 3 datagram_rate: not measured", "link 1 pass 3 symbols: 9.8",
                "the testbench reports"]
    bad, _, _ = check(cases / "rates_bad.log")
    good, _, _ = check(cases / "rates_good.log")
    failures = [f"bad log: '{text}' not reported" for text in expected if not any(text in item for item in bad)]
    failures += [f"good log: {item}" for item in good]
    for line in bad:
        print(f"bad log, reported: {line}")
    for line in failures:
        print(f"self-test: {line}")
    print("self-test: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a rate run's RATE lines with the stated rates.")
    parser.add_argument("run", nargs="?", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.run is None:
        parser.error("a run log is needed")
    problems, measured, result = check(args.run)
    write_report(args.run, problems, measured, result)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
