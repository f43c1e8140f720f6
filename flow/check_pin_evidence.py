#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/pinplan"


def run(table):
    result = subprocess.run([sys.executable, str(ROOT / "tools/gen_pinout.py"), "--check", "--table", table],
                            cwd=ROOT, capture_output=True, text=True)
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

    tables = sorted(path.name for path in CASES.glob("*.csv"))
    if not tables or sorted(expected) != tables:
        sys.exit(f"check_pin_evidence: tables {tables} and expected.txt entries {sorted(expected)} differ")

    # COMMITTED PLAN PASSES
    failures = 0
    status, output = run("constraints/pinplan.csv")
    print(f"constraints/pinplan.csv: exit {status}")
    if status != 0:
        print(output, end="")
        failures += 1

    # EVERY BAD PLAN FAILS FOR ITS OWN REASON
    for table in tables:
        status, output = run(f"tests/cases/pinplan/{table}")
        missing = [message for message in expected[table] if message not in output]
        verdict = "caught" if status == 1 and not missing else "NOT CAUGHT"
        print(f"{table}: exit {status}, {verdict}")
        if verdict != "caught":
            print(output, end="")
            for message in missing:
                print(f"  missing: {message}")
            failures += 1

    print(f"pin check evidence: {len(tables)} bad plans, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
