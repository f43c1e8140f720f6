#!/usr/bin/env python3
import csv
import json
import re
import sys
from pathlib import Path


FLIP_FLOP_OUTPUTS = {"Q"}
ASYNC_INPUTS = {"LSR"}


def clock_of(event):
    return re.sub(r"^(posedge|negedge)\s+", "", event or "")


def main():
    report_path, table_path = Path(sys.argv[1]), Path(sys.argv[2])
    if not report_path.is_file():
        sys.exit(f"check_crossings: {report_path} is missing")
    report = json.loads(report_path.read_text())
    nets = report.get("detailed_net_timings")
    if nets is None:
        sys.exit("check_crossings: the report has no detailed net timing (run nextpnr with --detailed-timing-report)")

    if not table_path.is_file():
        sys.exit(f"check_crossings: {table_path} is missing")
    rows = []
    with table_path.open() as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows.append({
                "name": row["crossing"],
                "fanout": row["source_clock"] == row["destination_clock"],
                "through_registers": (row.get("through") or "") == "register",
                "through_logic": (row.get("through") or "") == "logic",
                "source": re.compile(row["source_clock"]),
                "destination": re.compile(row["destination_clock"]),
                "net": re.compile(row["net"]),
                "endpoint": re.compile(row["endpoint_cell"]),
                "bound": float(row["bound_ns"]),
                "seen": 0,
                "worst": 0.0,
            })

    problems = []
    crossings = 0

    # RESET FAN-OUTS
    # A fan-out row bounds every endpoint of its nets in the source clock itself. With through=register
    # it also takes the nets of the registers that its nets feed on a data input, which are the legs of
    # a registered reset tree whose names the packer chooses. A net that leaves a global buffer has no
    # routed delay in the report, so it fails the row.
    for row in (row for row in rows if row["fanout"]):
        matched = {}
        for net in nets:
            source = clock_of(net.get("event"))
            if source and row["source"].search(source) and \
                    any(row["net"].search(name) for name in (net["net"], net.get("driver", ""))):
                matched[net["net"]] = net
        if row["through_registers"]:
            legs = {endpoint["cell"] for net in matched.values() for endpoint in net.get("endpoints", [])
                    if endpoint.get("port") in ("M", "DI")}
            for net in nets:
                if net.get("driver") in legs and clock_of(net.get("event")):
                    matched[net["net"]] = net
        row["nets"] = len(matched)
        for net in matched.values():
            source = clock_of(net.get("event"))
            if net.get("port") == "CLKO":
                problems.append(f"{row['name']}: net {net['net']} leaves global buffer {net.get('driver')}, "
                                f"whose line has no routed delay")
            for endpoint in net.get("endpoints", []):
                if clock_of(endpoint.get("event")) != source or not row["endpoint"].search(endpoint["cell"]):
                    continue
                delay = max(endpoint["delay"])
                row["seen"] += 1
                row["worst"] = max(row["worst"], delay)
                if delay > row["bound"]:
                    problems.append(f"{row['name']}: net {net['net']} to {endpoint['cell']} routed {delay:.2f} ns, "
                                    f"bound {row['bound']:.2f} ns")

    # CROSSINGS
    for net in nets:
        source = clock_of(net.get("event"))
        if not source or source == "<async>":
            continue
        launch = (net["net"], net.get("driver", ""))
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if not destination or destination == "<async>":
                continue
            delay = max(endpoint["delay"])
            # Packed cell and net names follow whichever signal the packer met first, so a row can match
            # the launching net or register, and the endpoint cell, each by its own pattern.
            found = [row for row in rows if not row["fanout"]
                     and row["source"].search(source) and row["destination"].search(destination)
                     and any(row["net"].search(name) for name in launch) and row["endpoint"].search(endpoint["cell"])]
            # The report labels a net that two clocks launch with one of them only. A listed crossing
            # net that it labels with the destination clock is still bounded by its row.
            if destination == source and not found:
                continue
            crossings += 1
            if not found:
                problems.append(f"unlisted crossing {source} -> {destination}: net {net['net']} to {endpoint['cell']} ({delay:.2f} ns)")
                continue
            row = found[0]
            # A crossing must leave a flip-flop, because a synchronizer can take a glitch of a
            # decoded value as a pulse. An asynchronous set or reset input is the exception, because
            # it takes any pulse as a reset and its synchronizer releases it on its own clock. So is
            # a row with through=logic, whose bus its handshake holds until the destination has
            # taken it, so the destination's own select may sit between them.
            if net.get("port") not in FLIP_FLOP_OUTPUTS and endpoint.get("port") not in ASYNC_INPUTS \
                    and not row["through_logic"]:
                problems.append(f"{row['name']}: net {net['net']} to {endpoint['cell']} is driven by "
                                f"{net.get('driver')} port {net.get('port')}, not by a flip-flop")
            row["seen"] += 1
            row["worst"] = max(row["worst"], delay)
            if delay > row["bound"]:
                problems.append(f"{row['name']}: net {net['net']} to {endpoint['cell']} routed {delay:.2f} ns, bound {row['bound']:.2f} ns")

    for row in rows:
        if row["seen"] == 0:
            problems.append(f"{row['name']}: listed but not found in the routed design")
        nets_text = f" on {row['nets']} nets" if row["fanout"] else ""
        print(f"{row['name']:32s} {row['seen']:4d} endpoints{nets_text}, worst {row['worst']:6.2f} ns, "
              f"bound {row['bound']:6.2f} ns")
    print(f"{crossings} crossing endpoints in the routed design")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
