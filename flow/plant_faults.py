#!/usr/bin/env python3
import csv
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
from draw_faults import OPERATORS  # noqa: E402


def checks():
    table = {}
    for line in (ROOT / "tests/checks.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, timeout, command = [field.strip() for field in line.split("|")]
            table[name] = (int(timeout), command)
    return table


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    return [name for name in listing if (ROOT / name).is_file() and not name.startswith("build")]


def main():
    rows = list(csv.DictReader((ROOT / "tests/faults.csv").open()))
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        sys.exit(f"plant_faults: {len(active)} active faults, at least three are required")
    if not any(row["file"].startswith(("constraints/", "flow/")) for row in active):
        sys.exit("plant_faults: no active fault in the constraints or flow settings")

    table = checks()
    files = tracked_files()
    workspace = ROOT / "build/faults"
    missed = []
    for row in active:
        if row["check"] not in table:
            sys.exit(f"fault {row['id']}: check {row['check']} is not in tests/checks.txt")
        copy = workspace / f"fault{row['id']}"
        shutil.rmtree(copy, ignore_errors=True)
        for name in files:
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
        (copy / "build").mkdir()

        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        hits = [number for number, text in enumerate(lines) if text.strip() == row["line"]]
        if len(hits) != 1:
            sys.exit(f"fault {row['id']}: line '{row['line']}' found {len(hits)} times in {row['file']}; "
                     "the row must follow its line")
        original = lines[hits[0]]
        faulty = OPERATORS[row["operator"]](original)
        if faulty is None or faulty == original:
            sys.exit(f"fault {row['id']}: operator {row['operator']} does not apply to its line any more")
        lines[hits[0]] = faulty
        path.write_text("".join(lines))

        timeout, command = table[row["check"]]
        log = workspace / f"fault{row['id']}.log"
        with log.open("w") as handle:
            try:
                code = subprocess.run(command, shell=True, cwd=copy, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=timeout, stdin=subprocess.DEVNULL).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        caught = code != 0
        print(f"fault {row['id']} {row['operator']} in {row['file']}: {'caught' if caught else 'MISSED'} "
              f"by {row['check']} (exit {code})")
        print(f"    - {original.strip()}\n    + {faulty.strip()}")
        if not caught:
            missed.append(row["id"])
        shutil.rmtree(copy, ignore_errors=True)

    print(f"{len(active) - len(missed)} of {len(active)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
