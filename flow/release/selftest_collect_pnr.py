#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests/cases/release_pnr"
GRADE = "7"
FILES = {"log": "nextpnr.log", "timing": "timing.txt", "crossings": "crossings.txt", "capture": "capture_budget.txt",
         "bit": "fusilier.bit", "config": "fusilier.config", "pins": "pins.txt"}
ACTION = re.compile(r"^(missing|stale|empty|problem|unclosed|count=\d+|exit=(none|\d+(,\d+)*))$")
CELL = re.compile(r"^seed (\d+) ([A-Za-z][A-Za-z ]*?): (.+)$")


def read_cases(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 6 or not fields[4].isdigit():
            sys.exit(f"selftest_collect_pnr: {path.name} line {number}: expected "
                     "'case | committed seed | seeds | changes | exit | expected output'")
        name, committed, seeds, changes, status, expected = fields
        edits = {}
        for change in changes.split() if changes != "-" else []:
            match = re.match(r"^([\w,]+)/(\w+):(\S+)$", change)
            if not match or match[2] not in FILES or not ACTION.match(match[3]):
                sys.exit(f"selftest_collect_pnr: {path.name} line {number}: cannot parse the change '{change}'")
            for seed in match[1].split(","):
                edits[(seed, match[2])] = match[3]
        items = [item.strip() for item in expected.split(";") if item.strip()]
        if not items:
            sys.exit(f"selftest_collect_pnr: {path.name} line {number}: no expected output")
        cases.append((name, committed, seeds.split(), edits, int(status), items))
    if not cases:
        sys.exit(f"selftest_collect_pnr: {path} lists no case")
    return cases


def edited(text, action):
    lines = text.splitlines()
    if action == "empty":
        return ""
    if action == "problem":
        lines.append("problem: planted by the self-test")
    elif action == "unclosed":
        lines.pop()
    elif action.startswith("count="):
        count = action.split("=")[1]
        lines[-1] = re.sub(r"\b0 (problems|violation lines)", rf"{count} \1", lines[-1])
    elif action.startswith("exit="):
        lines = [line for line in lines if not line.startswith("nextpnr exit ")]
        codes = action.split("=")[1]
        if codes != "none":
            lines += [f"nextpnr exit {code}" for code in codes.split(",")]
    return "\n".join(lines) + "\n"


def build(tree, committed, seeds, edits):
    start_file = tree / "pnr.start"
    start_file.write_text("")
    start = start_file.stat().st_mtime - 600
    os.utime(start_file, (start, start))
    (tree / "seed.txt").write_text(committed + "\n")

    pnr, release = tree / "pnr", tree / "release"
    release.mkdir()
    for seed in dict.fromkeys(seeds):
        out = pnr / f"grade{GRADE}_seed{seed}"
        out.mkdir(parents=True)
        for kind, name in FILES.items():
            action = edits.get((seed, kind), "")
            if action == "missing":
                continue
            path = release / f"pins_grade{GRADE}_seed{seed}.txt" if kind == "pins" else out / name
            if kind in ("bit", "config"):
                text = "routed image\n"
            else:
                text = (CASES / "seed" / name).read_text().replace("GRADE", GRADE).replace("SEED", seed)
            path.write_text(edited(text, action) if action and action != "stale" else text)

            # Fresh files are dated after the start file, stale ones an hour before it.
            when = start - 3600 if action == "stale" else start + 60
            os.utime(path, (when, when))
    return start_file, pnr, release


def table_cells(output):
    rows = [[cell.strip() for cell in line.strip().strip("|").split("|")]
            for line in output.splitlines() if line.startswith("| ")]
    if not rows:
        return None
    header, cells = rows[0], {}
    for row in rows[1:]:
        cells.setdefault(row[0].split()[0], []).append(dict(zip(header, row)))
    return cells


def run_case(case):
    name, committed, seeds, edits, status, items = case
    with tempfile.TemporaryDirectory(prefix="collect_pnr_") as folder:
        start_file, pnr, release = build(Path(folder), committed, seeds, edits)
        command = [sys.executable, str(ROOT / "flow/release/collect_pnr.py"), GRADE, str(start_file), *seeds,
                   "--pnr", str(pnr), "--release", str(release), "--seed-file", str(Path(folder) / "seed.txt")]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=30)
        except subprocess.TimeoutExpired:
            return ["collect_pnr.py did not finish within 30 s"], ""
    output = result.stdout + result.stderr
    misses = []
    if result.returncode != status:
        misses.append(f"exit {result.returncode}, expected {status}")

    # SUMMARY TABLE
    cells = table_cells(result.stdout)
    if cells is not None and len(set(seeds)) == len(seeds):
        for seed in seeds:
            if len(cells.get(seed, [])) != 1:
                misses.append(f"seed {seed} has {len(cells.get(seed, []))} rows in the summary, expected 1")
    for item in items:
        if match := CELL.match(item):
            seed, column, value = match.groups()
            rows = (cells or {}).get(seed, [])
            found = [row.get(column) for row in rows]
            if found != [value]:
                misses.append(f"seed {seed} {column} is {', '.join(map(str, found)) or 'not in the summary'}, "
                              f"expected '{value}'")
        elif item not in output:
            misses.append(f"no '{item}' in the output")
    return misses, output


def main():
    parser = argparse.ArgumentParser(description="Run collect_pnr.py on fake seed folders and compare its verdicts.")
    parser.add_argument("--cases", type=Path, default=CASES / "cases.txt")
    args = parser.parse_args()

    cases = read_cases(args.cases)
    failed = 0
    for case in cases:
        misses, output = run_case(case)
        if not misses:
            print(f"PASS {case[0]}")
            continue
        failed += 1
        print(f"FAIL {case[0]}: {'; '.join(misses)}")
        for line in output.splitlines():
            print(f"    {line}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
