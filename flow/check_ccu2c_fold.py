#!/usr/bin/env python3
import itertools
import json
import sys

PINS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")
FOLDABLE = ("C0", "D0", "C1", "D1")


def top_module(design):
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_ccu2c_fold: {len(tops)} top modules")
    return tops[0]


def table(value):
    if isinstance(value, str) and len(value) == 16 and set(value) <= {"0", "1"}:
        return int(value, 2)
    if isinstance(value, int):
        return value
    sys.exit(f"check_ccu2c_fold: unreadable INIT {value!r}")


def inject(value):
    if isinstance(value, str) and not set(value) <= {"0", "1"}:
        return value == "YES"
    sys.exit(f"check_ccu2c_fold: unreadable INJECT1 {value!r}")


# CCU2C model of the Yosys ECP5 cell library: lut4 over A to D for the propagate, table
# entries 0 to 3 for the generate, INJECT1 gating the carry
def half(init, injected, a, b, c, d, carry):
    propagate = (init >> (a | b << 1 | c << 2 | d << 3)) & 1
    generate = 0 if injected else (init >> (a | b << 1)) & 1
    total = propagate ^ (0 if injected else carry)
    return total, (~propagate & 1 & generate) | (propagate & carry)


def outputs(cell, values):
    init0, init1, inject0, inject1 = cell
    s0, c0 = half(init0, inject0, values["A0"], values["B0"], values["C0"], values["D0"], values["CIN"])
    s1, c1 = half(init1, inject1, values["A1"], values["B1"], values["C1"], values["D1"], c0)
    return s0, s1, c1


def agree(before, after, fixed_before, fixed_after):
    live = [pin for pin in PINS if pin not in fixed_before]
    for bits in itertools.product((0, 1), repeat=len(live)):
        values = dict(zip(live, bits))
        if outputs(before, {**values, **fixed_before}) != outputs(after, {**values, **fixed_after}):
            return False
    return True


def describe(cell):
    parameters = cell["parameters"]
    return (table(parameters["INIT0"]), table(parameters["INIT1"]),
            inject(parameters["INJECT1_0"]), inject(parameters["INJECT1_1"]))


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    self_test = "--self-test" in sys.argv[1:]
    if len(arguments) != 2:
        sys.exit("usage: check_ccu2c_fold.py UNFOLDED.json FOLDED.json [--self-test]")
    before = top_module(json.load(open(arguments[0])))["cells"]
    after = top_module(json.load(open(arguments[1])))["cells"]
    if set(before) != set(after):
        sys.exit(f"check_ccu2c_fold: the cell sets differ ({len(set(before) ^ set(after))} cells)")

    rewritten = [name for name in sorted(after) if after[name]["type"] == "CCU2C"
                 and after[name]["parameters"] != before[name]["parameters"]]
    if self_test:
        if not rewritten:
            sys.exit("check_ccu2c_fold: self-test found no rewritten cell to corrupt")
        victim = after[rewritten[0]]["parameters"]
        victim["INIT0"] = format(table(victim["INIT0"]) ^ 0x8000, "016b")

    problems = []
    cache = {}
    folded = 0
    for name in sorted(after):
        old, new = before[name], after[name]
        if old["type"] != new["type"]:
            problems.append(f"{name}: type {old['type']} became {new['type']}")
            continue
        if new["type"] != "CCU2C":
            if old["connections"] != new["connections"]:
                problems.append(f"{name}: connections changed")
            continue
        fixed_before, fixed_after = {}, {}
        for pin in PINS:
            was, now = old["connections"][pin][0], new["connections"][pin][0]
            if was != now:
                if pin in FOLDABLE and was == "0" and now == "1":
                    folded += 1
                else:
                    problems.append(f"{name}: {pin} changed from {was} to {now}")
            if isinstance(was, str):
                fixed_before[pin] = int(was == "1")
                fixed_after[pin] = int(now == "1")
        for pin in ("S0", "S1", "COUT"):
            if old["connections"][pin] != new["connections"][pin]:
                problems.append(f"{name}: output {pin} changed")
        if any(isinstance(old["connections"][pin][0], str) and old["connections"][pin][0] not in ("0", "1")
               for pin in PINS):
            problems.append(f"{name}: an input is undefined")
            continue
        key = (describe(old), describe(new), tuple(sorted(fixed_before.items())), tuple(sorted(fixed_after.items())))
        if key not in cache:
            cache[key] = agree(key[0], key[1], fixed_before, fixed_after)
        if not cache[key]:
            problems.append(f"{name}: outputs differ")

    if self_test:
        if problems:
            print(f"check_ccu2c_fold self-test: the corrupted table of {rewritten[0]} was caught")
            return 0
        print("check_ccu2c_fold self-test: FAIL, a corrupted table passed")
        return 1
    for problem in problems[:20]:
        print("FAIL", problem)
    if problems:
        print(f"check_ccu2c_fold: {len(problems)} problems")
        return 1
    if folded == 0:
        print("check_ccu2c_fold: FAIL, no carry input was rewritten, so the map did not run")
        return 1
    print(f"check_ccu2c_fold: {len(rewritten)} carry cells with {folded} inputs tied high instead of low, "
          f"{len(cache)} distinct cases, every output equal over all live inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
