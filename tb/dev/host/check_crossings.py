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


def asynchronous_fanout(module, drivers):
    """Flip-flops that take a flop with its own asynchronous set or reset through logic."""
    domain_resets = {bit for name, port in module["ports"].items()
                     if port["direction"] == "input" and name.startswith("rst_") for bit in port["bits"]}
    cells = module["cells"]
    groups = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE", "").strip() != "ASYNC":
            continue
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if lsr in domain_resets or isinstance(lsr, str):
            continue
        groups[cell["connections"]["Q"][0]] = lsr

    # Follow every asynchronous output through logic cells to the flop and RAM inputs it reaches.
    readers = {}
    for name, cell in cells.items():
        outputs = OUTPUT_PINS.get(cell["type"], set())
        for pin, bits in cell["connections"].items():
            if pin in outputs or pin == "LSR":
                continue
            for bit in bits:
                readers.setdefault(bit, []).append((name, pin))

    bad = set()
    for source, lsr in groups.items():
        frontier, seen = [(source, True)], set()
        while frontier:
            bit, direct = frontier.pop()
            for name, pin in readers.get(bit, []):
                cell = cells[name]
                if cell["type"] in ("TRELLIS_FF", "DP16KD"):
                    chained = cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR", [None])[0] == lsr
                    if not (direct and pin == "DI" and (chained or FIRST_STAGE.search(name))):
                        bad.add(name)
                    continue
                for out_pin, out_bits in cell["connections"].items():
                    if out_pin in OUTPUT_PINS.get(cell["type"], set()):
                        for out_bit in out_bits:
                            if out_bit not in seen:
                                seen.add(out_bit)
                                frontier.append((out_bit, False))
    return len(groups), sorted(bad)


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

    # A level that changes between clock edges may be seen differently by two flops in one cycle,
    # so it must reach exactly one synchronizer first stage and nothing else.
    sources, unsynchronized = asynchronous_fanout(module, drivers)
    places = {}
    for name in unsynchronized:
        source = module["cells"][name].get("attributes", {}).get("src", name).split("|")[0]
        places[source] = places.get(source, 0) + 1
    for place, count in sorted(places.items()):
        print(f"check_crossings: {count:3d} flops of {place} take an asynchronously set level without a synchronizer")
    print(f"check_crossings: {sources} asynchronously set flops outside the domain resets, "
          f"{len(unsynchronized)} flops reach them without a synchronizer")
    if sources == 0:
        print("check_crossings: error: the PLL_ADC lock-loss chain was not found")
    return 0 if len(first) == EXPECTED and not bad and sources and not unsynchronized else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_crossings.py NETLIST.json TOP", file=sys.stderr)
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
