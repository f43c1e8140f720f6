#!/usr/bin/env python3
import argparse
import csv
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/capture_budget"

BIT_NS = 1000.0 / 240
STEP_NS = 0.025             # nominal DELAYF step, assumed
STEPS = 127
RANGE_NS = STEPS * STEP_NS  # each of the clock and data delays
DRIFT_NS = 0.20             # clock tree and DELAYF drift after the sweep, assumed
LANES = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_fco"]
CLOCK_SUFFIX = "clk_capture"
DCO_CELL = "adc_dco$tr_io$IOL"
BUFFER_COLUMNS = ["buffer", "output_net", "input_net", "driver", "driver_type", "driver_port", "route_ns"]


def clock_of(event):
    return event.split(" ", 1)[1] if event.startswith(("posedge ", "negedge ")) else event


def lane_delays(report, clock, problems):
    nets = {net["net"]: net for net in report["detailed_net_timings"]}
    delays = {}
    for lane in LANES:
        net = nets.get(f"{lane}$TRELLIS_IO_IN")
        sinks = [] if net is None else [sink for sink in net["endpoints"]
                                       if sink["cell"] == f"{lane}$tr_io$IOL" and sink["port"] == "DI"]
        if len(sinks) != 1:
            problems.append(f"no routed delay from the {lane} pad to its IDDRX1F")
            continue
        if clock is not None and clock_of(sinks[0]["event"]) != clock:
            problems.append(f"{lane} IDDRX1F is clocked by '{sinks[0]['event']}', not by the capture clock buffer "
                            f"output {clock}")
            continue
        delays[lane] = (min(sinks[0]["delay"]), max(sinks[0]["delay"]))
    return delays


def capture_buffer(path, problems):
    # The buffer whose output is the capture clock, and the DCO route into it.
    if not path.is_file():
        problems.append(f"{path} is missing (flow/dump_clock_buffers.py writes it after routing)")
        return None
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != BUFFER_COLUMNS:
            problems.append(f"{path}: header must be {','.join(BUFFER_COLUMNS)}")
            return None
        rows = [row for row in reader if row["output_net"].endswith(CLOCK_SUFFIX)]
    if len(rows) != 1:
        problems.append(f"{path}: {len(rows)} DCCA outputs named *{CLOCK_SUFFIX}, expected exactly one")
        return None
    row = rows[0]
    if row["driver"] != DCO_CELL:
        problems.append(f"no DELAYF on the DCO ahead of its DCC: {row['buffer']} is fed by {row['driver']} "
                        f"({row['driver_type']}.{row['driver_port']}) over {row['input_net']}, not by {DCO_CELL}")
        return None
    try:
        row["route"] = float(row["route_ns"])
    except ValueError:
        problems.append(f"no routed delay from the DCO DELAYF to {row['buffer']} ('{row['route_ns']}')")
        return None
    return row


def check(run):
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

    # CLOCK PATH
    buffer = capture_buffer(run / "clock_buffers.csv", problems)
    clock = None
    if buffer is not None:
        clock = buffer["output_net"]
        print(f"{'adc_dco':12s} pad, DELAYF in {DCO_CELL}, {buffer['route']:6.3f} ns of routing to "
              f"{buffer['buffer']}, global {clock}")
        fmax = report.get("fmax", {}).get(clock)
        if fmax is None:
            problems.append(f"{report_path} has no Fmax for {clock}, so the capture clock is not constrained")
        else:
            print(f"{'capture':12s} {fmax['achieved']:7.2f} MHz at a {fmax['constraint']:.2f} MHz constraint")

    # DATA PATHS
    delays = lane_delays(report, clock, problems)
    for lane, (low, high) in delays.items():
        print(f"{lane:12s} pad to IDDRX1F {low:6.3f} to {high:6.3f} ns")

    # SPAN AGAINST ONE BIT
    # The tree delay is unknown, so the clock and data settings together must reach every phase of a bit
    # with all five lanes in the same window. The DCO route and the tree only shift that phase.
    if buffer is not None and len(delays) == len(LANES):
        earliest = min(low for low, _ in delays.values())
        latest = max(high for _, high in delays.values())
        spread = latest - earliest
        span = 2 * RANGE_NS
        needed = BIT_NS + spread + DRIFT_NS
        print(f"{'lanes':12s} spread {spread:6.3f} ns")
        print(f"{'span':12s} {span:6.3f} ns of clock and data DELAYF, needed {needed:6.3f} ns "
              f"(bit {BIT_NS:.3f}, spread {spread:.3f}, drift {DRIFT_NS:.3f}), slack {span - needed:6.3f} ns")
        if span < needed:
            late = max(delays, key=lambda lane: delays[lane][1])
            early = min(delays, key=lambda lane: delays[lane][0])
            problems.append(f"clock and data DELAYF span {span:.3f} ns is below one bit plus the lane spread "
                            f"and the drift ({needed:.3f} ns), {early} from {earliest:.3f} ns to {late} at "
                            f"{latest:.3f} ns")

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
        if len(fields) != 2:
            sys.exit(f"check_capture_budget: expected.txt row {number}: cannot parse '{row}'")
        case, expected = fields
        result = subprocess.run([sys.executable, str(Path(__file__).resolve()), str(CASES / case)],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected == "pass":
            good = result.returncode == 0
        else:
            good = result.returncode == 1 and expected in output
        print(f"{case}: exit {result.returncode}, {'as expected' if good else 'NOT AS EXPECTED'}")
        if not good:
            print(output, end="")
            failures += 1
    print(f"capture budget self-test: {len(rows)} cases, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="ADC capture delays of a routed run against the DELAYF span.")
    parser.add_argument("run", nargs="?", help="place and route folder with report.json and clock_buffers.csv")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.run is None:
        parser.error("a run folder is needed")
    return check(Path(args.run))


if __name__ == "__main__":
    sys.exit(main())
