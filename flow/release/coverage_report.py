#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def relative(name):
    path = Path(name)
    if not path.is_absolute():
        path = ROOT / path
    try:
        return path.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        return None


def source_text(path):
    return re.sub(r"//[^\n]*|/\*.*?\*/|\"[^\"\n]*\"", "", path.read_text(errors="replace"), flags=re.S)


def declares_module(path):
    return re.search(r"^\s*module\b", source_text(path), re.M) is not None


# Verilator puts line coverage points on procedural blocks and on conditional operators. A module of
# instances and plain assigns has none, so it cannot be measured and is listed instead.
def can_be_measured(path):
    return re.search(r"\b(always\w*|initial|final)\b|\?", source_text(path)) is not None


def main():
    info, required = Path(sys.argv[1]), float(sys.argv[2])
    if not info.is_file():
        sys.exit(f"coverage_report: {info} is missing")

    # LCOV RECORDS
    lines = defaultdict(dict)
    current = None
    for number, line in enumerate(info.read_text().splitlines(), 1):
        if line.startswith("SF:"):
            current = relative(line[3:])
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit():
                sys.exit(f"coverage_report: {info}:{number}: cannot parse '{line}'")
            if current and current.startswith("rtl/"):
                line_number, count = int(fields[0]), int(fields[1])
                lines[current][line_number] = max(lines[current].get(line_number, 0), count)
        elif line == "end_of_record":
            current = None

    # PER DIRECTORY
    problems = []
    # Every folder under rtl/ with its sub-folders. A file is a module file by its content, not its name.
    sources = [path for path in (ROOT / "rtl").rglob("*") if path.suffix in (".sv", ".v") and path.is_file()]
    directories = sorted({(ROOT / "rtl" / path.relative_to(ROOT / "rtl").parts[0]) for path in sources
                          if len(path.relative_to(ROOT / "rtl").parts) > 1})
    print(f"## Line coverage\n\nRequired: {required:.0f} % of the lines in every RTL directory.\n")
    print("| Directory | Files measured | Lines hit | Lines | Coverage | Verdict |")
    print("|---|---|---|---|---|---|")
    unmeasured = []
    uncounted = []
    for directory in directories:
        name = directory.relative_to(ROOT).as_posix()
        files = sorted(path.relative_to(ROOT).as_posix() for path in sources if directory in path.parents)
        measured = [file for file in files if file in lines]
        # A package without coverage points (types, constants or unused functions) is listed but not counted,
        # and so is a module that has nothing to measure.
        missing = [file for file in files
                   if file not in lines and declares_module(ROOT / file) and can_be_measured(ROOT / file)]
        unmeasured.extend(missing)
        uncounted.extend(file for file in files if file not in lines and file not in missing)
        total = sum(len(lines[file]) for file in measured)
        hit = sum(1 for file in measured for count in lines[file].values() if count > 0)
        percent = 100.0 * hit / total if total else 0.0
        passed = total > 0 and percent >= required and not missing
        if not passed:
            problems.append(f"{name}: {percent:.1f} % over {len(measured)} of {len(files)} files"
                            + (f", not measured: {', '.join(Path(file).name for file in missing)}" if missing else ""))
        print(f"| {name} | {len(measured)} of {len(files)} | {hit} | {total} | {percent:.1f} % | {'pass' if passed else 'fail'} |")

    print("\nPer file:\n\n| File | Lines hit | Lines | Coverage |\n|---|---|---|---|")
    for file in sorted(lines):
        total = len(lines[file])
        hit = sum(1 for count in lines[file].values() if count > 0)
        print(f"| {file} | {hit} | {total} | {100.0 * hit / total if total else 0.0:.1f} % |")
    if unmeasured:
        print("\nModule files in no coverage run: " + ", ".join(unmeasured) + ".")
    if uncounted:
        print("\nPackages, and modules of instances and plain assigns, without coverage points and not counted: "
              + ", ".join(uncounted) + ".")
    print()
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
