#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event or "").replace("$glbnet$", "")


def unit_of(cell, depth):
    parts = [part for part in cell.split(".") if not part.startswith("$")] or [cell]
    return ".".join(parts[:depth])


def load(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"path_report: {path}: {error}")
    if "critical_paths" not in report or "fmax" not in report:
        sys.exit(f"path_report: {path} has no critical_paths or fmax section")
    return report


def print_paths(report, clock_filter, depth):
    for path in report["critical_paths"]:
        start = clock_name(path["from"])
        end = clock_name(path["to"])
        if clock_filter and not (re.search(clock_filter, start) and re.search(clock_filter, end)):
            continue
        steps = path["path"]
        if not steps:
            continue
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        logic = total - routing
        first = steps[0]["from"]
        last = steps[-1]["to"]
        print(f"{start} -> {end}: {total:.2f} ns, {logic:.2f} ns logic, {routing:.2f} ns routing, "
              f"{sum(step['type'] == 'logic' for step in steps)} logic steps")
        print(f"  from {first['cell']}.{first['port']} ({first['loc'][0]},{first['loc'][1]})")
        print(f"  to   {last['cell']}.{last['port']} ({last['loc'][0]},{last['loc'][1]})")
        # the longest nets of the path, with their ends, in path order
        longest = sorted((step for step in steps if step["type"] == "routing"),
                         key=lambda step: -step["delay"])[:4]
        arrival = 0.0
        for step in steps:
            arrival += step["delay"]
            if step in longest:
                a, b = step["from"]["loc"], step["to"]["loc"]
                distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
                print(f"  net {step['delay']:5.2f} at {arrival:6.2f} {step.get('net', '?')} "
                      f"({a[0]},{a[1]}) -> ({b[0]},{b[1]}), {distance} tiles")
        units = sorted({unit_of(step["from"]["cell"], depth) for step in steps})
        print(f"  units: {', '.join(units)}")


def print_nets(report, clock_filter, pattern, count, depth):
    nets = report.get("detailed_net_timings")
    if nets is None:
        sys.exit("path_report: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    rows = []
    for net in nets:
        if clock_filter and not re.search(clock_filter, clock_name(net.get("event"))):
            continue
        if pattern and not re.search(pattern, net["net"]):
            continue
        endpoints = net.get("endpoints", [])
        if not endpoints:
            continue
        worst = max(endpoints, key=lambda endpoint: endpoint["delay"][-1])
        rows.append((worst["delay"][-1], net["net"], len(endpoints), worst["cell"], net["driver"]))
    rows.sort(reverse=True)
    for delay, name, fanout, sink, driver in rows[:count]:
        print(f"{delay:6.2f} ns  fan-out {fanout:5d}  {name}")
        print(f"        {unit_of(driver, depth)} -> {unit_of(sink, depth)}")


def split_unit(cell):
    # the unit is the deepest u_ instance of the name, and the register the rest without the
    # bit index and the suffixes of the cell mapping
    parts = cell.split(".")
    ends = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_") and part != "u_core"]
    cut = ends[-1] + 1 if ends else min(1, len(parts) - 1)
    if parts[cut - 1] == "u_link_layer" and cut < len(parts) - 1:
        cut += 1
    rest = ".".join(parts[cut:])
    rest = re.split(r"_(?:TRELLIS_|LUT4_|CCU2C_|DPR16X4)|\$", rest)[0]
    rest = re.sub(r"(\.\d+)+$", "", re.sub(r"\[\d+\]$", "", rest))
    return ".".join(parts[:cut]), rest


def print_endpoints(report, clock_filter, count):
    # nextpnr gives the arrival at every register and memory input in the detailed net timings
    nets = report.get("detailed_net_timings")
    if nets is None:
        sys.exit("path_report: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    groups = {}
    for net in nets:
        if clock_filter and not re.search(clock_filter, clock_name(net.get("event"))):
            continue
        for endpoint in net.get("endpoints", []):
            if clock_filter and not re.search(clock_filter, clock_name(endpoint.get("event"))):
                continue
            arrival = endpoint["delay"][-1]
            unit, leaf = split_unit(endpoint["cell"])
            # the same register of every link and pass counts as one group
            key = (re.sub(r"\[\d+\]", "[*]", unit), leaf)
            if key not in groups or arrival > groups[key][0]:
                groups[key] = (arrival, unit, endpoint["cell"], endpoint["port"], net["net"])
    rows = sorted(groups.items(), key=lambda item: -item[1][0])[:count]
    for (_, leaf), (arrival, unit, cell, port, net) in rows:
        print(f"{arrival:6.2f} ns  {unit} {leaf}.{port}  from net {net}")


def main():
    parser = argparse.ArgumentParser(description="Critical paths and routed net delays of nextpnr reports")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--clock", help="regular expression on the clock net name")
    parser.add_argument("--nets", type=int, default=0, help="also list the N nets with the longest routed delay")
    parser.add_argument("--match", help="regular expression on the net name for --nets")
    parser.add_argument("--endpoints", type=int, default=0,
                        help="also list the N register groups with the latest arrival")
    parser.add_argument("--depth", type=int, default=4, help="instance levels that name a unit")
    args = parser.parse_args()
    for path in args.reports:
        report = load(path)
        print(f"== {path}")
        for net, entry in sorted(report["fmax"].items()):
            if args.clock and not re.search(args.clock, net):
                continue
            print(f"{clock_name(net)}: {entry['achieved']:.2f} MHz against {entry['constraint']:.2f}")
        print_paths(report, args.clock, args.depth)
        if args.nets:
            print_nets(report, args.clock, args.match, args.nets, args.depth)
        if args.endpoints:
            print_endpoints(report, args.clock, args.endpoints)
    return 0


if __name__ == "__main__":
    sys.exit(main())
