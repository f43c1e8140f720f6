#!/usr/bin/env python3
import argparse
import json
import sys

OUTPUTS = {"LUT4": "Z", "TRELLIS_FF": "Q", "CCU2C": None}


def find_driver(cells, bit):
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" and bit in bits:
                return name, cell, port
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description="Copy a synthesis JSON with the LUT that feeds one net bit inverted.")
    parser.add_argument("json_in")
    parser.add_argument("json_out")
    parser.add_argument("net")
    parser.add_argument("bit", type=int)
    args = parser.parse_args()

    design = json.loads(open(args.json_in).read())
    top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
    cells = top["cells"]
    if args.net not in top["netnames"]:
        sys.exit(f"plant_lut: net {args.net} is not in the netlist")
    bit = top["netnames"][args.net]["bits"][args.bit]

    # FOLLOW FLIP-FLOPS BACK TO A LUT
    for _ in range(4):
        name, cell, port = find_driver(cells, bit)
        if cell is None:
            sys.exit(f"plant_lut: {args.net}[{args.bit}] has no driving cell")
        if cell["type"] == "LUT4":
            break
        if cell["type"] != "TRELLIS_FF":
            sys.exit(f"plant_lut: {args.net}[{args.bit}] is driven by {cell['type']} {name}")
        bit = cell["connections"]["DI"][0]
    else:
        sys.exit(f"plant_lut: no LUT within four flip-flops of {args.net}[{args.bit}]")

    # INVERT ITS TRUTH TABLE
    old = cell["parameters"]["INIT"]
    value = int(old, 2) if set(old) <= {"0", "1"} else int(old)
    new = format(value ^ 0xFFFF, "016b")
    cell["parameters"]["INIT"] = new
    open(args.json_out, "w").write(json.dumps(design))
    print(f"plant_lut: {name} INIT {value:04x} -> {int(new, 2):04x}, feeding {args.net}[{args.bit}]")


if __name__ == "__main__":
    main()
