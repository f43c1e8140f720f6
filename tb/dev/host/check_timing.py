#!/usr/bin/env python3
import json
import sys

TARGETS = {"clk_ctrl": 67.0, "clk_dsp": 107.0, "clk_capture": 160.0,
           "clk_eth_tx": 167.0, "clk_eth_rx": 167.0}


def main(paths):
    if not paths:
        print("check_timing: error: no report given", file=sys.stderr)
        return 1
    failed = False
    for path in paths:
        try:
            with open(path) as handle:
                report = json.load(handle)
            fmax = report["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"check_timing: error: {path}: {error}", file=sys.stderr)
            return 1
        for clock, target in TARGETS.items():
            if clock not in fmax:
                print(f"{path}: {clock} missing from the report")
                failed = True
                continue
            achieved = fmax[clock]["achieved"]
            verdict = "met" if achieved >= target else "FAILED"
            failed |= achieved < target
            print(f"{path}: {clock} {achieved:.1f} MHz against {target:.0f} MHz, {verdict}")
        unknown = sorted(set(fmax) - set(TARGETS))
        if unknown:
            print(f"{path}: unexpected clocks {', '.join(unknown)}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
