#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/crossings"
sys.path.insert(0, str(ROOT / "flow"))
from check_crossings import clock_of


def table_for(tree, lines, header, name):
    # The row is taken from the project's own table, so the cases follow any change of its patterns.
    rows = [line for line in lines if line.startswith(name + ",")]
    if len(rows) != 1:
        sys.exit(f"selftest_crossings: constraints/crossings.csv has {len(rows)} rows named '{name}', expected 1")
    table = tree / (re.sub(r"\W+", "_", name) + ".csv")
    table.write_text(header + "\n" + rows[0] + "\n")
    return table


def main():
    tree = ROOT / "build/crossings_selftest"
    tree.mkdir(parents=True, exist_ok=True)
    lines = (ROOT / "constraints/crossings.csv").read_text().splitlines()
    header = next(line for line in lines if not line.startswith("#"))

    # CASES
    expected = [[field.strip() for field in line.split("|")]
                for line in (CASES / "expected.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    if not expected:
        sys.exit("selftest_crossings: tests/cases/crossings/expected.txt lists no case")
    failures = 0
    for fields in expected:
        if len(fields) != 3 or fields[2] not in ("pass", "fail"):
            sys.exit(f"selftest_crossings: cannot parse '{' | '.join(fields)}' in expected.txt")
        case, row, outcome = fields
        table = table_for(tree, lines, header, row)
        report = CASES / case / "report.json"
        nets = [net for net in json.loads(report.read_text())["detailed_net_timings"]
                if clock_of(net.get("event")) != clock_of(net["endpoints"][0].get("event"))]
        if len(nets) != 1:
            sys.exit(f"selftest_crossings: {case} holds {len(nets)} crossing nets, expected 1")
        crossing = nets[0]

        result = subprocess.run([sys.executable, str(ROOT / "flow/check_crossings.py"), str(report), str(table)],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        problems = [line for line in output.splitlines() if line.startswith("problem: ")]
        seen = re.search(rf"^{re.escape(row)}\s+1 endpoints", output, re.MULTILINE) is not None
        if outcome == "pass":
            good = result.returncode == 0 and not problems and seen
        else:
            good = (result.returncode == 1 and len(problems) == 1 and seen
                    and all(name in problems[0] for name in (row, crossing["net"], crossing["driver"])))
        print(f"{case}: exit {result.returncode}, {len(problems)} problem lines, "
              f"{'as expected' if good else 'NOT AS EXPECTED'}")
        for line in problems:
            print(f"    {line}")
        if not good:
            print(output, end="")
            failures += 1

    print(f"crossing check self-test: {len(expected)} cases, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
