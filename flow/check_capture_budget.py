#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/capture_budget"

BIT_NS = 1000.0 / 240
STEP_NS = 0.025
STEPS = 127
RANGE_NS = STEPS * STEP_NS
MARGIN_NS = 0.60            # setup and hold margin of the capture budget, each side
LANES = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_fco"]
CLOCK_NET = "$glbnet$adc_dco$TRELLIS_IO_IN"


def offset_from_range(delay):
    # DELAYF reaches [0, RANGE_NS] in every bit, so a centring delay in the gap is met at the nearer end
    phase = delay % BIT_NS
    if phase <= RANGE_NS:
        return 0.0
    return min(phase - RANGE_NS, BIT_NS - phase)


def lane_delays(report, problems):
    nets = {net["net"]: net for net in report["detailed_net_timings"]}
    delays = {}
    for lane in LANES:
        net = nets.get(f"{lane}$TRELLIS_IO_IN")
        sinks = [] if net is None else [sink for sink in net["endpoints"]
                                       if sink["cell"] == f"{lane}$tr_io$IOL" and sink["port"] == "DI"]
        if len(sinks) != 1:
            problems.append(f"no routed delay from the {lane} pad to its IDDRX1F")
            continue
        if sinks[0]["event"] != f"posedge {CLOCK_NET}":
            problems.append(f"{lane} IDDRX1F is clocked by '{sinks[0]['event']}', not by the DCO global")
            continue
        delays[lane] = (min(sinks[0]["delay"]), max(sinks[0]["delay"]))
    return delays


def check(run, clock_tree):
    problems = []
    report_path = run / "report.json"

    # ROUTED REPORT
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        print(f"problem: cannot read {report_path}: {error}")
        return 1
    if "detailed_net_timings" not in report:
        print(f"problem: {report_path} has no detailed net timing (nextpnr --detailed-timing-report)")
        return 1
    delays = lane_delays(report, problems)
    for lane, (low, high) in delays.items():
        print(f"{lane:12s} pad to IDDRX1F {low:6.3f} to {high:6.3f} ns")
    if delays:
        spread = max(high for _, high in delays.values()) - min(low for low, _ in delays.values())
        print(f"{'lanes':12s} spread {spread:6.3f} ns")
        print(f"{'adc_dco':12s} reaches every IDDRX1F as {CLOCK_NET}, through a DCC and the primary clock network")

    # CLOCK TREE
    # nextpnr times every clock as ideal and writes no net timing for a global, so the DCO tree
    # delay has to be given from a characterised figure.
    tree = clock_tree
    if tree is None:
        problems.append(f"no DCO clock-tree delay: nextpnr times the capture clock as ideal and report.json "
                        f"has no timing for {CLOCK_NET}, so the DELAYF range cannot be checked "
                        f"(give --clock-tree MIN:MAX from a characterised figure)")
    elif len(delays) == len(LANES):
        print(f"{'clock tree':12s} pad to IDDRX1F clock {tree[0]:6.3f} to {tree[1]:6.3f} ns (given)")

        # CENTRING DELAY AGAINST THE DELAYF RANGE
        # Every lane must find its centre inside one window of the range, because the word alignment
        # takes one bit order from the FCO for all lanes.
        earliest = tree[0] - max(high for _, high in delays.values())
        latest = tree[1] - min(low for low, _ in delays.values())
        window = earliest - (earliest % BIT_NS)
        low_margin = earliest - window
        high_margin = window + RANGE_NS - latest
        print(f"{'centring':12s} {earliest:6.3f} to {latest:6.3f} ns, DELAYF 0 to {RANGE_NS:.3f} ns "
              f"in {STEP_NS:.3f} ns steps, bit {BIT_NS:.3f} ns")
        if low_margin >= 0 and high_margin >= 0:
            print(f"{'range':12s} covered, {low_margin:6.3f} ns to the low end and {high_margin:6.3f} ns "
                  f"to the high end, setting {round((earliest + latest) / 2 % BIT_NS / STEP_NS)} steps")
        else:
            samples = [earliest + (latest - earliest) * index / 1000 for index in range(1001)]
            worst = max(offset_from_range(delay) for delay in samples)
            problems.append(f"centring delay {earliest:.3f} to {latest:.3f} ns is outside the DELAYF range "
                            f"of one window, a lane sits up to {worst:.3f} ns off centre and the "
                            f"{MARGIN_NS:.2f} ns budget margin falls to {MARGIN_NS - worst:.3f} ns")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"capture budget: {len(problems)} problems")
    return 1 if problems else 0


def self_test():
    failures = 0
    rows = [line for line in (CASES / "expected.txt").read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit("check_capture_budget: tests/cases/capture_budget/expected.txt lists no case")
    for number, row in enumerate(rows, 1):
        fields = [field.strip() for field in row.split("|")]
        if len(fields) != 3:
            sys.exit(f"check_capture_budget: expected.txt row {number}: cannot parse '{row}'")
        case, tree, expected = fields
        command = [sys.executable, str(Path(__file__).resolve()), str(CASES / case)]
        if tree != "-":
            command += ["--clock-tree", tree]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected == "pass":
            good = result.returncode == 0
        else:
            good = result.returncode == 1 and expected in output
        print(f"{case} with clock tree {tree}: exit {result.returncode}, {'as expected' if good else 'NOT AS EXPECTED'}")
        if not good:
            print(output, end="")
            failures += 1
    print(f"capture budget self-test: {len(rows)} cases, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="ADC capture delays of a routed run against the DELAYF range.")
    parser.add_argument("run", nargs="?", help="place and route folder with its report.json")
    parser.add_argument("--clock-tree", help="DCO pad to IDDRX1F clock delay, MIN:MAX in ns")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.run is None:
        parser.error("a run folder is needed")
    clock_tree = None
    if args.clock_tree is not None:
        try:
            low, high = (float(value) for value in args.clock_tree.split(":"))
        except ValueError:
            parser.error(f"--clock-tree '{args.clock_tree}' is not MIN:MAX")
        if not 0 <= low <= high:
            parser.error(f"--clock-tree '{args.clock_tree}' needs 0 <= MIN <= MAX")
        clock_tree = (low, high)
    return check(Path(args.run), clock_tree)


if __name__ == "__main__":
    sys.exit(main())
