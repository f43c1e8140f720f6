#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
TILE_KINDS = {"input": "INPUT", "output": "OUTPUT", "inout": "BIDIR"}
PACKAGE = "CABGA554"
COLUMNS = ["port", "pin", "bank", "side", "io_type", "termination", "pull", "note"]
FROZEN = "constraints/pins_release_1.0.csv"
FROZEN_COLUMNS = ["port", "ball", "bank", "io_type"]

# PLAN RULES
SIDES = {
    "left": ({6, 7}, {"LVDS"}),
    "right": ({2, 3}, {"LVCMOS25"}),
    "top": ({0, 1}, {"LVCMOS33"}),
}
VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DIFFERENTIAL = {"LVDS"}
PULLS = {"UP", "DOWN", "NONE"}
PAIR = {"A": "B", "C": "D"}

# CLOCKS
# name, MHz, LPF object kind, object, regex for the nextpnr clock net
CLOCKS = [
    ("capture", 120, "NET", "clk_capture", "clk_capture"),
    ("dsp", 80, "NET", "clk_dsp", "clk_dsp"),
    ("eth_tx", 125, "NET", "clk_eth_tx", r"clk_eth_tx($|[^9])"),
    ("eth_txc", 125, "NET", "clk_eth_tx90", "clk_eth_tx90"),
    ("eth_rx", 125, "PORT", "rgmii_rxc", "rgmii_rxc"),
    ("ctrl", 50, "PORT", "clk_osc", "clk_osc"),
]
# The DCO reaches its clock buffer through a DELAYF and is timed on the buffer output, but stays on a clock pin.
DELAYED_CLOCK_PORTS = {"adc_dco"}
GROUPS = [
    ("left", "ADC LANES, CAPTURE CLOCK"),
    ("right", "RGMII, MDIO AND PHY RESET"),
    ("top", "OSCILLATOR, RESET AND HOST"),
]

PORT_LINE = re.compile(
    r"^(input|output|inout)\s+(?:(?:wire|logic|var)\s+)?(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*,?\s*(//.*)?$")


def fail(problems):
    for problem in problems:
        print(f"gen_pinout: {problem}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail([f"{path}: header must be {','.join(COLUMNS)}"])
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                fail([f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}"])
            row = dict(zip(COLUMNS, (field.strip() for field in fields)))
            row["line"] = number
            rows.append(row)
    return rows


# FROZEN PINOUT
# The product stays on the pinout of release 1.0, so every port keeps its ball, bank and I/O type.
def read_reference(path):
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines)
    if next(reader, None) != FROZEN_COLUMNS:
        fail([f"{path}: header must be {','.join(FROZEN_COLUMNS)}"])
    reference = {}
    for fields in reader:
        if len(fields) != len(FROZEN_COLUMNS) or not all(fields) or fields[0] in reference:
            fail([f"{path}: cannot use row '{','.join(fields)}'"])
        reference[fields[0]] = dict(zip(FROZEN_COLUMNS, fields))
    if not reference:
        fail([f"{path}: no rows"])
    return reference


def frozen_problems(ports, reference, release="release 1.0"):
    problems = []
    for port, frozen in reference.items():
        now = ports.get(port)
        if now is None:
            problems.append(f"frozen port {port} of {release} is missing")
            continue
        for column in FROZEN_COLUMNS[1:]:
            if now[column] != frozen[column]:
                problems.append(f"frozen port {port} moved: {column} {frozen[column]} in {release}, now {now[column]}")
    for port in ports:
        if port not in reference:
            problems.append(f"port {port} is not in the frozen pinout of {release}")
    return problems


def read_top_ports(path):
    text = path.read_text()
    match = re.search(r"\bmodule\s+fusilier_top\s*(?:import\s+[\w:*]+\s*;\s*)*\((.*?)\);", text, re.S)
    if not match:
        fail([f"{path}: no ANSI port list of fusilier_top found"])
    ports = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        parsed = PORT_LINE.match(line)
        if not parsed:
            fail([f"{path}: cannot parse port line '{line}'"])
        direction, msb, lsb, name, _ = parsed.groups()
        if msb is None:
            ports.append((name, direction))
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
    return ports


def side_of(site, last_row, last_col):
    if site["row"] == 0:
        return "top"
    if site["row"] == last_row:
        return "bottom"
    if site["col"] == 0:
        return "left"
    if site["col"] == last_col:
        return "right"
    return "inner"


# DEVICE TILE OPTIONS
# The Trellis tile data lists, per tile type, the values that each PIO and bank setting can
# take. A pin's settings live in the PIC tiles at its own row and the two below on the left and
# right edges, and for the top edge in the PIOT and PICT tiles of its own column (PIO A) or the
# next one (PIO B).
def read_enums(path):
    enums, name = {}, None
    for line in path.read_text().splitlines():
        if line.startswith(".config_enum "):
            name = line.split()[1]
            enums[name] = set()
        elif not line.strip():
            name = None
        elif name is not None:
            enums[name].add(line.split()[0])
    return enums


class DeviceTiles:
    def __init__(self, iodb_path):
        self.device = iodb_path.parent
        self.tiledata = iodb_path.parent.parent / "tiledata"
        grid_path = self.device / "tilegrid.json"
        if not grid_path.is_file() or not self.tiledata.is_dir():
            fail([f"{grid_path} or {self.tiledata} is missing"])
        self.types = {}
        for key in json.loads(grid_path.read_text()):
            match = re.match(r"^\w+_R(\d+)C(\d+):(\w+)$", key)
            if match:
                self.types.setdefault((int(match[1]), int(match[2])), []).append(match[3])
        self.cache = {}

    def enums(self, tile_type):
        if tile_type not in self.cache:
            path = self.tiledata / tile_type / "bits.db"
            self.cache[tile_type] = read_enums(path) if path.is_file() else {}
        return self.cache[tile_type]

    def options(self, places, setting):
        values = set()
        for place in places:
            for tile_type in self.types.get(place, []):
                values |= self.enums(tile_type).get(setting, set())
        return values

    def pio_places(self, site, side):
        row, col = site["row"], site["col"]
        if side in ("left", "right"):
            return [(row + step, col) for step in range(3)]
        if side == "top":
            col += 0 if site["pio"] == "A" else 1
            return [(row, col), (row + 1, col)]
        return []

    def bank_places(self, bank):
        return [place for place, kinds in self.types.items() if f"BANKREF{bank}" in kinds]


def check(rows, iodb, top_ports, tiles, reference=None):
    package = iodb["packages"].get(PACKAGE)
    if package is None:
        fail([f"package {PACKAGE} is not in {IODB}"])
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in iodb["pio_metadata"]}
    last_row = max(site["row"] for site in package.values())
    last_col = max(site["col"] for site in package.values())
    clock_ports = {obj for _, _, kind, obj, _ in CLOCKS if kind == "PORT"} | DELAYED_CLOCK_PORTS
    directions = dict(top_ports or [])

    problems = []
    ports, pins, bank_vccio = {}, {}, {}
    for row in rows:
        where = f"line {row['line']} ({row['port']})"
        for column in COLUMNS[:7]:
            if not row[column]:
                problems.append(f"{where}: empty {column}")
        if row["port"] in ports:
            problems.append(f"{where}: port also on line {ports[row['port']]}")
        ports[row["port"]] = row["line"]
        if row["pin"] in pins:
            problems.append(f"{where}: pin {row['pin']} also on line {pins[row['pin']]}")
        pins[row["pin"]] = row["line"]

        site = package.get(row["pin"])
        if site is None:
            problems.append(f"{where}: pin {row['pin']} is not a user I/O of {PACKAGE}")
            continue
        entry = metadata.get((site["row"], site["col"], site["pio"]))
        if entry is None:
            problems.append(f"{where}: pin {row['pin']} has no PIO metadata")
            continue
        function = entry.get("function", "")
        row["function"] = function

        # BANK AND SIDE
        if row["bank"] != str(entry["bank"]):
            problems.append(f"{where}: pin {row['pin']} is in bank {entry['bank']}, table says {row['bank']}")
        side = side_of(site, last_row, last_col)
        if row["side"] != side:
            problems.append(f"{where}: pin {row['pin']} is on the {side} side, table says {row['side']}")
        rule = SIDES.get(row["side"])
        if rule is None:
            problems.append(f"{where}: the pin plan puts no port on the {row['side']} side")
        else:
            banks, io_types = rule
            if entry["bank"] not in banks:
                problems.append(f"{where}: bank {entry['bank']} is not one of the {row['side']} banks {sorted(banks)}")
            if row["io_type"] not in io_types:
                problems.append(f"{where}: {row['io_type']} is not allowed on the {row['side']} side")

        # VCCIO PER BANK
        vccio = VCCIO.get(row["io_type"])
        if vccio is None:
            problems.append(f"{where}: unknown io_type {row['io_type']}")
        else:
            previous = bank_vccio.setdefault(entry["bank"], (vccio, row["line"]))
            if previous[0] != vccio:
                problems.append(f"{where}: bank {entry['bank']} needs {vccio} V, line {previous[1]} needs {previous[0]} V")

        # DIFFERENTIAL PAIRS
        if row["io_type"] in DIFFERENTIAL:
            if site["pio"] not in PAIR:
                problems.append(f"{where}: pin {row['pin']} is PIO {site['pio']}, not the true side of a pair")
            else:
                partner = [pin for pin, other in package.items()
                           if (other["row"], other["col"], other["pio"]) == (site["row"], site["col"], PAIR[site["pio"]])]
                if not partner:
                    problems.append(f"{where}: the complement of {row['pin']} is not bonded in {PACKAGE}")
                else:
                    row["complement"] = partner[0]
            if row["termination"] != "100":
                problems.append(f"{where}: differential input needs termination 100, table says {row['termination']}")
        elif row["termination"] != "none":
            problems.append(f"{where}: on-die termination is for differential inputs only")

        # PULL MODE
        # Outputs are always driven and differential inputs are never pulled. The bidirectional
        # pin is an open-drain bus with a board pull-up, which a pull-down would work against.
        direction = directions.get(row["port"])
        if row["pull"] not in PULLS:
            problems.append(f"{where}: pull mode '{row['pull']}' is not one of {', '.join(sorted(PULLS))}")
        elif row["io_type"] in DIFFERENTIAL and row["pull"] != "NONE":
            problems.append(f"{where}: differential input needs pull NONE, table says {row['pull']}")
        elif direction == "output" and row["pull"] != "NONE":
            problems.append(f"{where}: output needs pull NONE, table says {row['pull']}")
        elif direction == "inout" and row["pull"] != "UP":
            problems.append(f"{where}: bidirectional pin needs pull UP, table says {row['pull']}")

        # SETTINGS THE DEVICE OFFERS
        places = tiles.pio_places(site, side)
        pio = site["pio"]
        if not places:
            problems.append(f"{where}: no PIC tiles known for a pin on the {side} side")
        elif direction is not None:
            base_type = f"{TILE_KINDS[direction]}_{row['io_type']}"
            if base_type not in tiles.options(places, f"PIO{pio}.BASE_TYPE"):
                problems.append(f"{where}: the device offers no {base_type} on pin {row['pin']} (PIO {pio})")
        if places and row["pull"] in PULLS and row["io_type"] not in DIFFERENTIAL:
            if row["pull"] not in tiles.options(places, f"PIO{pio}.PULLMODE"):
                problems.append(f"{where}: the device offers no pull mode {row['pull']} on pin {row['pin']}")
        if places and row["termination"] != "none":
            if row["termination"] not in tiles.options(places, f"PIO{pio}.DIFFRESISTOR"):
                problems.append(f"{where}: the device offers no {row['termination']} ohm termination on pin {row['pin']}")
        if vccio is not None:
            setting = vccio.replace(".", "V")
            if setting not in tiles.options(tiles.bank_places(entry["bank"]), "BANK.VCCIO"):
                problems.append(f"{where}: bank {entry['bank']} cannot be set to VCCIO {vccio} V")

        # CLOCK PINS
        if row["port"] in clock_ports and not function.startswith("PCLKT"):
            problems.append(f"{where}: clock on pin {row['pin']} ({function or 'no function'}), not a PCLKT pin")

    complements = {row["complement"]: row for row in rows if "complement" in row}
    for row in rows:
        if row["pin"] in complements:
            problems.append(f"line {row['line']} ({row['port']}): pin {row['pin']} is the complement of "
                            f"{complements[row['pin']]['port']}")

    # PORT COVERAGE
    if top_ports is not None:
        top_names = [name for name, _ in top_ports]
        missing = [port for port in top_names if port not in ports]
        extra = [port for port in ports if port not in top_names]
        for port in missing:
            problems.append(f"top-level port {port} has no row")
        for port in extra:
            problems.append(f"row for {port}, which is not a top-level port")
    for _, _, kind, obj, _ in CLOCKS:
        if kind == "PORT" and obj not in ports:
            problems.append(f"clock port {obj} has no row")
    if reference is not None:
        planned = {row["port"]: {"ball": row["pin"], "bank": row["bank"], "io_type": row["io_type"]} for row in rows}
        problems += frozen_problems(planned, reference)
    if problems:
        fail(problems)


def render_lpf(rows, table_name):
    lines = [f"# Generated by tools/gen_pinout.py from {table_name}", "BLOCK RESETPATHS;", "BLOCK ASYNCPATHS;"]
    frequency = {obj: (kind, mhz) for _, mhz, kind, obj, _ in CLOCKS}
    for side, title in GROUPS:
        lines += ["", f"# {title}"]
        for row in rows:
            if row["side"] != side:
                continue
            port = row["port"]
            if port in frequency:
                lines.append(f'FREQUENCY PORT "{port}" {frequency[port][1]:.1f} MHZ;')
            lines.append(f'LOCATE COMP "{port}" SITE "{row["pin"]}";')
            options = f"IO_TYPE={row['io_type']}"
            if row["termination"] != "none":
                options += f" DIFFRESISTOR={row['termination']}"
            options += f" PULLMODE={row['pull']}"
            lines.append(f'IOBUF PORT "{port}" {options};')
    lines += ["", "# CLOCK BUFFER AND PLL OUTPUTS"]
    for _, mhz, kind, obj, _ in CLOCKS:
        if kind == "NET":
            lines.append(f'FREQUENCY NET "{obj}" {mhz:.1f} MHZ;')
    return "\n".join(lines) + "\n"


def port_groups(names):
    buses = {}
    for name in names:
        base, _, bit = name.partition("[")
        buses.setdefault(base, []).append(int(bit[:-1]) if bit else None)
    groups = []
    for base, bits in buses.items():
        if bits == [None]:
            groups.append(base)
        elif len(bits) > 1 and sorted(bits) == list(range(min(bits), max(bits) + 1)):
            groups.append(f"{base}[{max(bits)}:{min(bits)}]")
        else:
            groups.extend(f"{base}[{bit}]" for bit in bits)
    return ", ".join(groups)


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    return lines


def render_pin_doc(rows, iodb, top_ports, table_name):
    package = iodb["packages"][PACKAGE]
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in iodb["pio_metadata"]}
    last_row = max(site["row"] for site in package.values())
    last_col = max(site["col"] for site in package.values())
    direction = {name: {"input": "in", "output": "out", "inout": "inout"}[kind] for name, kind in top_ports}

    # PINS
    body = []
    for row in rows:
        pair = f"{row['complement']} (complement)" if "complement" in row else ""
        termination = f"{row['termination']} ohm differential" if row["termination"] != "none" else ""
        body.append([f"``{row['port']}``", row["pin"], row["bank"], VCCIO[row["io_type"]] + " V", row["io_type"],
                     direction[row["port"]], pair, termination, row["pull"].lower(), row["function"], row["note"]])
    lines = [f".. Generated by tools/gen_pinout.py from {table_name} and the Trellis database, do not edit.", ""]
    lines += list_table("Pins", ["Port", "Ball", "Bank", "VCCIO", "I/O standard", "Direction", "Pair",
                                 "Termination", "Pull", "Ball function", "Note"], body)

    # BANKS
    bonded, sides = {}, {}
    for site in package.values():
        bank = metadata[(site["row"], site["col"], site["pio"])]["bank"]
        bonded[bank] = bonded.get(bank, 0) + 1
        sides.setdefault(bank, set()).add(side_of(site, last_row, last_col))
    body = []
    for bank in sorted(bonded):
        used = [row for row in rows if row["bank"] == str(bank)]
        balls = sum(2 if "complement" in row else 1 for row in used)
        vccio = sorted({VCCIO[row["io_type"]] for row in used})
        body.append([str(bank), ", ".join(sorted(sides[bank])), " or ".join(vccio) + " V" if vccio else "",
                     f"{balls} of {bonded[bank]}", port_groups(row["port"] for row in used) or "none"])
    lines += [""] + list_table("Banks", ["Bank", "Side", "VCCIO", "Balls used", "Ports"], body)
    return "\n".join(lines) + "\n"


def render_clocks():
    lines = ["# Generated by tools/gen_pinout.py", "clock,net_pattern,mhz"]
    lines += [f"{name},{pattern},{mhz}" for name, mhz, _, _, pattern in CLOCKS]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the Trellis database and write the LPF and the pin tables.")
    parser.add_argument("--table", default="constraints/pinplan.csv")
    parser.add_argument("--iodb", default=str(IODB))
    parser.add_argument("--top", default="rtl/top/fusilier_top.sv")
    parser.add_argument("--lpf", default="constraints/fusilier.lpf")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--doc", default="doc/generated/pin_table.rst")
    parser.add_argument("--reference", default=FROZEN, help="frozen pinout that every port must keep")
    parser.add_argument("--check", action="store_true", help="compare with the committed outputs, write nothing")
    args = parser.parse_args()

    table = ROOT / args.table
    iodb_path = Path(args.iodb)
    top = ROOT / args.top
    reference_path = ROOT / args.reference
    for path in (table, iodb_path, top, reference_path):
        if not path.is_file():
            fail([f"{path} is missing"])
    rows = read_table(table)
    iodb = json.loads(iodb_path.read_text())
    top_ports = read_top_ports(top)
    check(rows, iodb, top_ports, DeviceTiles(iodb_path), read_reference(reference_path))

    outputs = {ROOT / args.lpf: render_lpf(rows, args.table), ROOT / args.clocks: render_clocks(),
               ROOT / args.doc: render_pin_doc(rows, iodb, top_ports, args.table)}
    if args.check:
        stale = [str(path) for path, text in outputs.items() if not path.is_file() or path.read_text() != text]
        if stale:
            fail([f"{path} is not what the table gives, run tools/gen_pinout.py" for path in stale])
    else:
        for path, text in outputs.items():
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    print(f"gen_pinout: {len(rows)} pins checked against {PACKAGE} and the frozen pinout of release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
