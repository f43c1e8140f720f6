#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import gen_pinout  # noqa: E402

PLACED = re.compile(r"^Info: pin '(.+)\$tr_io' constrained to Bel 'X(\d+)/Y(\d+)/PIO([A-D])'\.$")
TILE = re.compile(r"^\.tile \w+_R(\d+)C(\d+):(\w+)$")
ENUM = re.compile(r"^enum: (\S+) (\S+)$")


def read_config(path):
    settings = {}
    place = None
    for line in path.read_text().splitlines():
        if match := TILE.match(line):
            place = (int(match[1]), int(match[2]))
            kind = match[3]
        elif place is not None and (match := ENUM.match(line)):
            settings.setdefault(place, []).append((kind, match[1], match[2]))
        elif not line.strip():
            place = None
    return settings


def values(settings, places, name):
    return {value for place in places for _, setting, value in settings.get(place, []) if setting == name}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_routed_pins.py PNR_DIRECTORY")
    out = Path(sys.argv[1])
    log, config = out / "nextpnr.log", out / "fusilier.config"
    for path in (log, config, gen_pinout.IODB):
        if not path.is_file():
            sys.exit(f"check_routed_pins: {path} is missing")

    rows = gen_pinout.read_table(ROOT / "constraints/pinplan.csv")
    reference = gen_pinout.read_reference(ROOT / gen_pinout.FROZEN)
    directions = dict(gen_pinout.read_top_ports(ROOT / "rtl/top/fusilier_top.sv"))
    iodb = json.loads(gen_pinout.IODB.read_text())
    package = iodb["packages"][gen_pinout.PACKAGE]
    bank_of = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in iodb["pio_metadata"]}
    tiles = gen_pinout.DeviceTiles(gen_pinout.IODB)
    placed = {}
    for line in log.read_text(errors="replace").splitlines():
        if match := PLACED.match(line):
            placed[match[1]] = (int(match[3]), int(match[2]), match[4])
    settings = read_config(config)

    # EVERY PORT AT ITS PIN WITH ITS I/O TYPE
    problems = []
    bank_vccio = {}
    print(f"{'port':16s} {'pin':5s} {'site':14s} base type")
    for row in rows:
        port, pin = row["port"], row["pin"]
        site = package[pin]
        expected_site = (site["row"], site["col"], site["pio"])
        side = row["side"]
        places = tiles.pio_places(site, side)
        direction = directions.get(port)
        base_type = f"{gen_pinout.TILE_KINDS[direction]}_{row['io_type']}" if direction else "?"
        found = values(settings, places, f"PIO{site['pio']}.BASE_TYPE")
        where = placed.get(port)
        print(f"{port:16s} {pin:5s} {'R%dC%d PIO%s' % where if where else '-':14s} {' '.join(sorted(found)) or '-'}")
        if where is None:
            problems.append(f"{port}: no placement line in {log.name}")
        elif where != expected_site:
            problems.append(f"{port}: placed at R{where[0]}C{where[1]} PIO{where[2]}, pin {pin} is "
                            f"R{expected_site[0]}C{expected_site[1]} PIO{expected_site[2]}")
        if found != {base_type}:
            problems.append(f"{port}: routed base type {sorted(found) or 'none'}, expected {base_type}")
        if row["termination"] != "none":
            resistor = values(settings, places, f"PIO{site['pio']}.DIFFRESISTOR")
            if resistor != {row["termination"]}:
                problems.append(f"{port}: routed termination {sorted(resistor) or 'none'}, expected {row['termination']}")
        pull = values(settings, places, f"PIO{site['pio']}.PULLMODE")
        if pull != {row["pull"]}:
            problems.append(f"{port}: routed pull mode {sorted(pull) or 'none'}, expected {row['pull']}")
        if direction in ("output", "inout"):
            bank_vccio[int(row["bank"])] = gen_pinout.VCCIO[row["io_type"]].replace(".", "V")

    # FROZEN PINOUT OF RELEASE 1.0
    # The routed site and base type of every placed port are compared with the frozen table itself, so that an
    # image built from a moved plan fails here even where the plan check was skipped.
    sites = {(site["row"], site["col"], site["pio"]): pin for pin, site in package.items()}
    last_row = max(site["row"] for site in package.values())
    last_col = max(site["col"] for site in package.values())
    routed = {}
    for port, where in placed.items():
        pin = sites.get(where)
        direction = directions.get(port)
        io_type = "none"
        if pin is not None and direction is not None:
            side = gen_pinout.side_of(package[pin], last_row, last_col)
            prefix = f"{gen_pinout.TILE_KINDS[direction]}_"
            found = values(settings, tiles.pio_places(package[pin], side), f"PIO{where[2]}.BASE_TYPE")
            io_type = "/".join(sorted(kind[len(prefix):] for kind in found if kind.startswith(prefix))) or "none"
        routed[port] = {"ball": pin or "R%dC%d PIO%s" % where, "bank": str(bank_of.get(where, "none")),
                        "io_type": io_type}
    problems += gen_pinout.frozen_problems(routed, reference)

    # VCCIO OF EVERY BANK THAT DRIVES
    for bank, vccio in sorted(bank_vccio.items()):
        found = values(settings, tiles.bank_places(bank), "BANK.VCCIO")
        print(f"bank {bank}: VCCIO {' '.join(sorted(found)) or '-'}, expected {vccio}")
        if found != {vccio}:
            problems.append(f"bank {bank}: routed VCCIO {sorted(found) or 'none'}, expected {vccio}")

    print(f"{len(rows)} ports checked in {out}, {len(problems)} problems")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
