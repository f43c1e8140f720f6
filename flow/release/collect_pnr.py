#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HOLD_DONE = re.compile(r"hold: (?P<count>\d+) violation lines")
CROSSINGS_DONE = re.compile(r"\d+ crossing endpoints in the routed design")
CAPTURE_DONE = re.compile(r"capture budget: (?P<count>\d+) problems")
PINS_DONE = re.compile(r"\d+ ports checked in .*, (?P<count>\d+) problems$")
USAGE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):\s+(\d+)/\s*(\d+)\s+(\d+)%")
EXIT = re.compile(r"^nextpnr exit (\d+)$")


def fresh(path, start):
    return path.is_file() and path.stat().st_mtime >= start


def problems_in(path, last_line):
    # A checker that crashed leaves a summary without its closing line, which is a failure, not a clean result.
    # Where the closing line counts problems, the count must be zero as well, whatever is listed above it.
    text = path.read_text().splitlines()
    problems = [line[len("problem: "):] for line in text if line.startswith("problem: ")]
    closing = [match for line in text if (match := re.match(last_line, line))]
    if not closing:
        problems.append(f"{path.name} has no '{last_line.pattern}' line, so its check did not complete")
    elif "count" in last_line.groupindex and int(closing[-1]["count"]) != 0:
        problems.append(f"{path.name} closes with '{closing[-1][0]}'")
    return problems


def seed_result(pnr, release, grade, seed, start):
    out = pnr / f"grade{grade}_seed{seed}"
    log, timing, crossings, capture, bitstream, config = (
        out / name for name in ("nextpnr.log", "timing.txt", "crossings.txt", "capture_budget.txt", "fusilier.bit",
                                "fusilier.config"))
    pins = release / f"pins_grade{grade}_seed{seed}.txt"
    result = {"seed": seed, "notes": [], "clocks": [], "pins_line": None}

    # A file left over from an earlier run counts as missing.
    if not fresh(log, start):
        result.update(nextpnr="no log", usage="-", timing="not run", crossings="not run", capture="not run", bitstream="no",
                      pins="not run", met=False)
        result["notes"].append(f"{log} was not written by this run")
        return result

    text = log.read_text(errors="replace").splitlines()
    codes = [int(match[1]) for line in text if (match := EXIT.match(line))]
    usage = {}
    for line in text:
        if match := USAGE.match(line):
            usage[match[1]] = f"{match[2]}/{match[3]} ({match[4]} %)"
    errors = [line for line in text if line.startswith("ERROR:")]
    result["nextpnr"] = f"exit {codes[-1]}" if codes else "no exit line"
    result["usage"] = usage.get("TRELLIS_COMB", "not reported")
    result["notes"].extend(errors[:3])

    timing_problems = problems_in(timing, HOLD_DONE) if fresh(timing, start) else ["no timing summary from this run"]
    crossing_problems = problems_in(crossings, CROSSINGS_DONE) if fresh(crossings, start) \
        else ["no crossing summary from this run"]
    capture_problems = problems_in(capture, CAPTURE_DONE) if fresh(capture, start) else ["no capture budget from this run"]
    if fresh(timing, start):
        result["clocks"] = [line for line in timing.read_text().splitlines() if not line.startswith("problem: ")]
    result["timing"] = "met" if not timing_problems else f"{len(timing_problems)} problems"
    result["crossings"] = "bounded" if not crossing_problems else f"{len(crossing_problems)} problems"
    result["capture"] = "holds" if not capture_problems else f"{len(capture_problems)} problems"
    result["bitstream"] = "yes" if fresh(bitstream, start) else "no"

    # PINS IN THE ROUTED IMAGE
    # The pin check reads the routed configuration. A seed that left none has no pins to check, and it
    # counts as not met like any other seed that did not finish; the release rule then decides.
    if not fresh(config, start):
        pin_problems = ["no routed configuration from this run, so its pins were not checked"]
        result["pins"] = "no image"
    elif not fresh(pins, start):
        pin_problems = [f"{pins.name} was not written by this run"]
        result["pins"] = "not run"
    else:
        pin_problems = problems_in(pins, PINS_DONE)
        result["pins"] = "checked" if not pin_problems else f"{len(pin_problems)} problems"
        result["pins_line"] = next((line for line in pins.read_text().splitlines() if PINS_DONE.match(line)), None)
    result["notes"].extend(timing_problems[:5] + crossing_problems[:5] + capture_problems[:5] + pin_problems[:5])
    result["met"] = (codes[-1:] == [0] and not timing_problems and not crossing_problems and not capture_problems
                     and result["bitstream"] == "yes" and not pin_problems)
    return result


def main():
    parser = argparse.ArgumentParser(description="Summarize the place-and-route seeds of one grade against the "
                                                 "release rule.")
    parser.add_argument("grade")
    parser.add_argument("start_file", type=Path)
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--pnr", type=Path, default=ROOT / "build/pnr", help="folder of the seeds' results")
    parser.add_argument("--release", type=Path, default=ROOT / "build/release", help="folder of the pin check files")
    parser.add_argument("--seed-file", type=Path, default=ROOT / "flow/seed.txt", help="file naming the committed seed")
    args = parser.parse_args()
    grade, start_file, seeds = args.grade, args.start_file, args.seeds
    if not start_file.is_file():
        sys.exit(f"collect_pnr: {start_file} is missing")
    start = start_file.stat().st_mtime
    committed = args.seed_file.read_text().strip()
    if committed not in seeds or len(seeds) != 4 or len(set(seeds)) != 4:
        sys.exit(f"collect_pnr: the seeds {' '.join(seeds)} must be four and include the committed seed {committed}")

    results = [seed_result(args.pnr, args.release, grade, seed, start) for seed in seeds]
    print(f"## Place and route, grade {grade}\n")
    print("| Seed | nextpnr | Logic cells | Timing | Crossings | Capture budget | Bitstream | Pins | Verdict |")
    print("|---|---|---|---|---|---|---|---|---|")
    for result in results:
        label = f"{result['seed']} (committed)" if result["seed"] == committed else result["seed"]
        print(f"| {label} | {result['nextpnr']} | {result['usage']} | {result['timing']} | {result['crossings']} "
              f"| {result['capture']} | {result['bitstream']} | {result['pins']} | "
              f"{'met' if result['met'] else 'not met'} |")
    print("\nPins in the routed image:\n\n```")
    for result in results:
        print(result["pins_line"] or f"seed {result['seed']}: pins not checked ({result['pins']})")
    print("```")

    for result in results:
        if result["clocks"] or result["notes"]:
            print(f"\nSeed {result['seed']}:\n\n```")
            for line in result["clocks"] + result["notes"]:
                print(line)
            print("```")

    others = [result for result in results if result["seed"] != committed]
    committed_met = any(result["met"] for result in results if result["seed"] == committed)
    others_met = sum(result["met"] for result in others)
    verdict = committed_met and others_met >= 1
    print(f"\nCommitted seed {committed} {'met' if committed_met else 'not met'}, "
          f"{others_met} of {len(others)} other seeds met, release requirement {'met' if verdict else 'not met'}.")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
