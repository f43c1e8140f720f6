#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([A-Za-z_][\w$]*)\s*;")
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'^\s*IOBUF\s+PORT\s+"([^"]+)"\s+(.*);')


def netlist_ports(path, top):
    ports = []
    inside = False
    with path.open() as handle:
        for line in handle:
            if line.startswith(f"module {top}("):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule") or re.match(r"^\s*assign\b", line) or line.rstrip().endswith("("):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            _, msb, lsb, name = match.groups()
            if msb is None:
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def main():
    netlist, lpf = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (netlist, lpf):
        if not path.is_file():
            sys.exit(f"check_ports: {path} is missing")

    sites, standards = {}, {}
    for number, line in enumerate(lpf.read_text().splitlines(), 1):
        if match := LOCATE.match(line):
            sites.setdefault(match[1], []).append((match[2], number))
        elif match := IOBUF.match(line):
            found = re.search(r"\bIO_TYPE\s*=\s*(\w+)", match[2])
            standards.setdefault(match[1], []).append((found[1] if found else None, number))

    ports = netlist_ports(netlist, "fusilier_top")
    if not ports:
        sys.exit(f"check_ports: no ports of fusilier_top found in {netlist}")

    problems = []
    print(f"{'port':16s} {'pin':6s} io_type")
    for port in ports:
        site = sites.get(port, [])
        standard = standards.get(port, [])
        if len(site) != 1:
            problems.append(f"{port}: {len(site)} LOCATE lines")
        if len(standard) != 1 or standard[0][0] is None:
            problems.append(f"{port}: no single IOBUF line with an IO_TYPE")
        print(f"{port:16s} {site[0][0] if site else '-':6s} {standard[0][0] if standard and standard[0][0] else '-'}")

    # SHARED OR ORPHAN PINS
    used = {}
    for port, entries in sites.items():
        for site, number in entries:
            if site in used:
                problems.append(f"pin {site} is given to {used[site]} and {port}")
            used[site] = port
    for port in sorted(set(sites) | set(standards)):
        if port not in ports:
            problems.append(f"{lpf} constrains {port}, which the netlist does not have")

    print(f"{len(ports)} port bits, {len(problems)} problems")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
