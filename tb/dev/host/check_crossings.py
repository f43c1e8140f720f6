#!/usr/bin/env python3
import json
import re
import sys

# Synchronizer first stages in host_interface: SPI pins 3, DCO toggle 1, sequencer inputs 3,
# lock and acquired levels 16, deframer toggles 16, two per event handshake 32, two per shadow 8,
# four in the snapshot's arm and report channels.
EXPECTED = 83
FIRST_STAGE = re.compile(r"\.meta(_TRELLIS_FF_Q(_\d+)?)?$")
OUTPUT_PINS = {"TRELLIS_FF": {"Q"}, "LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"},
               "DP16KD": {f"DO{i}" for i in range(18)} | {f"DOA{i}" for i in range(18)}
                         | {f"DOB{i}" for i in range(18)}}


def main(path, top):
    try:
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: error: {path}: {error}", file=sys.stderr)
        return 1

    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("input", name)
    for name, cell in module["cells"].items():
        outputs = OUTPUT_PINS.get(cell["type"], set())
        for pin, bits in cell["connections"].items():
            if pin in outputs or cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (cell["type"], name)

    first = {name: cell for name, cell in module["cells"].items()
             if cell["type"] == "TRELLIS_FF" and FIRST_STAGE.search(name)}
    bad = []
    for name, cell in sorted(first.items()):
        kind, source = drivers.get(cell["connections"]["DI"][0], ("undriven", "-"))
        if kind not in ("TRELLIS_FF", "input"):
            bad.append(f"{name} is fed by {kind} {source}")

    for line in bad:
        print(f"check_crossings: {line}")
    print(f"check_crossings: {len(first)} synchronizer inputs found, {EXPECTED} expected, "
          f"{len(bad)} fed by logic")
    return 0 if len(first) == EXPECTED and not bad else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_crossings.py NETLIST.json TOP", file=sys.stderr)
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
