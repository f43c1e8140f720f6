#!/usr/bin/env python3
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/pinplan"
sys.path.insert(0, str(ROOT / "tools"))
import gen_pinout  # noqa: E402


# A bad plan is checked against the committed reference, a bad reference with the committed plan.
def run(case):
    if case.startswith("reference/"):
        arguments = ["--reference", f"tests/cases/pinplan/{case}"]
    else:
        arguments = ["--table", f"tests/cases/pinplan/{case}"]
    result = subprocess.run([sys.executable, str(ROOT / "tools/gen_pinout.py"), "--check"] + arguments,
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ROUTED IMAGE
# A placement log and a text configuration made from the committed plan, in the form that nextpnr writes them
# and check_routed_pins.py reads them, with one change of the routed case applied.
def write_routed(directory, change):
    iodb = json.loads(gen_pinout.IODB.read_text())
    package = iodb["packages"][gen_pinout.PACKAGE]
    last_row = max(site["row"] for site in package.values())
    last_col = max(site["col"] for site in package.values())
    tiles = gen_pinout.DeviceTiles(gen_pinout.IODB)
    directions = dict(gen_pinout.read_top_ports(ROOT / "rtl/top/fusilier_top.sv"))
    rows = gen_pinout.read_table(ROOT / "constraints/pinplan.csv")
    ports = [[row["port"], row["pin"], row["io_type"], row["termination"], row["pull"]] for row in rows]

    action, port, *value = change.split()
    if action == "add":
        ports.append([port, value[0], "LVCMOS25", "none", "NONE"])
        directions[port] = "input"
    for entry in ports:
        if entry[0] == port and action == "place":
            entry[1] = value[0]
        elif entry[0] == port and action == "type":
            entry[2] = value[0]
    if action == "drop":
        ports = [entry for entry in ports if entry[0] != port]

    log, config, banks = [], [], {}
    for name, pin, io_type, termination, pull in ports:
        site = package[pin]
        log.append(f"Info: pin '{name}$tr_io' constrained to Bel 'X{site['col']}/Y{site['row']}/PIO{site['pio']}'.")
        place = tiles.pio_places(site, gen_pinout.side_of(site, last_row, last_col))[0]
        config += [f".tile MIB_R{place[0]}C{place[1]}:PIO_SETTINGS",
                   f"enum: PIO{site['pio']}.BASE_TYPE {gen_pinout.TILE_KINDS[directions[name]]}_{io_type}",
                   f"enum: PIO{site['pio']}.PULLMODE {pull}"]
        if termination != "none":
            config.append(f"enum: PIO{site['pio']}.DIFFRESISTOR {termination}")
        config.append("")
        if directions[name] != "input":
            bank = next(entry["bank"] for entry in iodb["pio_metadata"]
                        if (entry["row"], entry["col"], entry["pio"]) == (site["row"], site["col"], site["pio"]))
            banks[bank] = gen_pinout.VCCIO[io_type].replace(".", "V")
    for bank, vccio in banks.items():
        place = tiles.bank_places(bank)[0]
        config += [f".tile MIB_R{place[0]}C{place[1]}:BANK_SETTINGS", f"enum: BANK.VCCIO {vccio}", ""]
    (directory / "nextpnr.log").write_text("\n".join(log) + "\n")
    (directory / "fusilier.config").write_text("\n".join(config) + "\n")


def run_routed(change):
    with tempfile.TemporaryDirectory() as folder:
        write_routed(Path(folder), change)
        result = subprocess.run([sys.executable, str(ROOT / "flow/release/check_routed_pins.py"), folder], cwd=ROOT,
                                capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    expected = {}
    for number, line in enumerate((CASES / "expected.txt").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.count("|") != 1:
            sys.exit(f"check_pin_evidence: expected.txt:{number}: cannot parse '{line}'")
        table, message = (field.strip() for field in line.split("|"))
        expected.setdefault(table, []).append(message)

    tables = sorted(str(path.relative_to(CASES)) for path in [*CASES.glob("*.csv"), *CASES.glob("reference/*.csv")])
    if not tables or sorted(expected) != tables:
        sys.exit(f"check_pin_evidence: tables {tables} and expected.txt entries {sorted(expected)} differ")

    # COMMITTED PLAN PASSES
    failures = 0
    result = subprocess.run([sys.executable, str(ROOT / "tools/gen_pinout.py"), "--check"], cwd=ROOT,
                            capture_output=True, text=True)
    status, output = result.returncode, result.stdout + result.stderr
    print(f"constraints/pinplan.csv: exit {status}")
    if status != 0:
        print(output, end="")
        failures += 1

    # EVERY BAD PLAN OR REFERENCE FAILS FOR ITS OWN REASON
    for table in tables:
        status, output = run(table)
        missing = [message for message in expected[table] if message not in output]
        verdict = "caught" if status == 1 and not missing else "NOT CAUGHT"
        print(f"{table}: exit {status}, {verdict}")
        if verdict != "caught":
            print(output, end="")
            for message in missing:
                print(f"  missing: {message}")
            failures += 1

    # ROUTED CHECK PASSES THE PLAN AND CATCHES EVERY MOVE
    routed_cases = []
    for number, line in enumerate((CASES / "routed.txt").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.count("|") != 2:
            sys.exit(f"check_pin_evidence: routed.txt:{number}: cannot parse '{line}'")
        routed_cases.append([field.strip() for field in line.split("|")])
    if not routed_cases:
        sys.exit("check_pin_evidence: routed.txt has no case")
    status, output = run_routed("keep none")
    print(f"routed image of the plan: exit {status}")
    if status != 0:
        print(output, end="")
        failures += 1
    for name, change, message in routed_cases:
        status, output = run_routed(change)
        verdict = "caught" if status == 1 and message in output else "NOT CAUGHT"
        print(f"routed {name} ({change}): exit {status}, {verdict}")
        if verdict != "caught":
            print(output, end="")
            print(f"  missing: {message}")
            failures += 1

    print(f"pin check evidence: {len(tables)} bad plans and references, {len(routed_cases)} routed images, "
          f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
