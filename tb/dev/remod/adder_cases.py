#!/usr/bin/env python3
import json
import sys


def cases(path):
    design = json.loads(open(path).read())
    found = set()
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] != "remod_fused_adder":
                continue
            parameters = cell["parameters"]
            width = int(parameters["WIDTH"], 2)
            mode = int(parameters["MODE"], 2)
            junction = parameters["JUNCTION"][-width:]
            modes = parameters["MODES"][-3 * width:]
            found.add(f"{width}:{mode}:{width}'b{junction}:{3 * width}'b{modes}")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: adder_cases.py <netlist json> ...")
    found = set()
    for path in sys.argv[1:]:
        unit = cases(path)
        if not unit:
            sys.exit(f"{path}: no remod_fused_adder instance")
        found |= unit
    for case in sorted(found, key=lambda text: [int(text.split(":")[0]), text]):
        print(case)


if __name__ == "__main__":
    main()
