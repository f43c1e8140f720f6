#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed")


def listed(check):
    misses = {}
    for line in (ROOT / "tests/known_misses.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, reason = [field.strip() for field in line.split("|", 1)]
        if name.startswith(check + "/"):
            misses[name[len(check) + 1:]] = reason
    return misses


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: expect_misses.py CHECK -- COMMAND")
    check, command = sys.argv[1], " ".join(sys.argv[3:])
    misses = listed(check)
    result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    output = result.stdout + result.stderr
    print(output, end="")

    # a bracketed simulation time may lead the test name
    failing = [re.sub(r"^\[[^\]]*\]\s*", "", line[5:]) for line in output.splitlines() if line.startswith("FAIL ")]
    closing = [CLOSING.match(line) for line in output.splitlines() if CLOSING.match(line)]
    problems = []
    if not closing:
        problems.append("no closing 'N passed, N failed' line")
    seen = set()
    for text in failing:
        names = [name for name in misses if text.startswith(name)]
        if names:
            seen.add(names[0])
            print(f"KNOWN MISS {check}/{names[0]}: {misses[names[0]]}")
        else:
            problems.append(f"unlisted failure: {text.strip()}")
    for name in sorted(set(misses) - seen):
        problems.append(f"listed miss '{name}' did not fail, the list is out of date")
    if closing and int(closing[-1].group(2)) != len(failing):
        problems.append(f"closing line counts {closing[-1].group(2)} failures, {len(failing)} FAIL lines seen")
    if not failing and result.returncode != 0:
        problems.append(f"exit {result.returncode} with no failing test")
    for problem in problems:
        print(f"expect_misses: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
