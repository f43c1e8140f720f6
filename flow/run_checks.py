#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        rows.append((number, fields))
    return rows


def wait_with_usage(process, deadline):
    # wait4 gives the processor time of the whole check, every descendant that was waited for included.
    killed = False
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            break
        if not killed and time.time() > deadline:
            process.kill()
            killed = True
        time.sleep(0.5)
    process.returncode = os.waitstatus_to_exitcode(status)
    return "timeout" if killed else process.returncode, usage.ru_utime + usage.ru_stime


def main():
    parser = argparse.ArgumentParser(description="Run the listed checks and report each, known misses apart.")
    parser.add_argument("--checks", default="tests/checks.txt")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("--times", default="tests/check_times.txt")
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=10)
    args = parser.parse_args()

    checks = []
    for number, fields in read_table(ROOT / args.checks):
        if len(fields) != 3:
            sys.exit(f"{args.checks}:{number}: expected 'name | timeout seconds | command'")
        name, timeout, command = fields
        checks.append((name, int(timeout), command))
    misses = {}
    for number, fields in read_table(ROOT / args.misses):
        if len(fields) != 2:
            sys.exit(f"{args.misses}:{number}: expected 'name | reason'")
        misses[fields[0]] = fields[1]
    unknown = {name.split("/")[0] for name in misses} - {name for name, _, _ in checks}
    if unknown:
        sys.exit(f"known misses name no check: {' '.join(sorted(unknown))}")

    # START ORDER
    # The longest checks start first, so that none of them starts late and sets the length of the run.
    # A check without a recorded time starts ahead of them, because it may be long.
    recorded = {}
    for number, fields in read_table(ROOT / args.times):
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"{args.times}:{number}: expected 'name | seconds'")
        recorded[fields[0]] = int(fields[1])
    unknown = set(recorded) - {name for name, _, _ in checks}
    if unknown:
        sys.exit(f"check times name no check: {' '.join(sorted(unknown))}")
    order = sorted(checks, key=lambda check: -recorded.get(check[0], 1 << 30))

    if args.only:
        order = [check for check in order if check[0] in args.only]
        if not order:
            sys.exit("no check matches --only")

    logs = ROOT / args.logs
    logs.mkdir(parents=True, exist_ok=True)
    begin = time.time()

    def run(check):
        name, timeout, command = check
        log = logs / f"{name}.log"
        start = time.time()
        with log.open("w") as handle:
            process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL)
            code, processor = wait_with_usage(process, start + timeout)
            if code == "timeout":
                handle.write(f"\ntimed out after {timeout} s\n")
        return name, code, start - begin, time.time() - start, processor, log

    passed, failed, missed, usage = [], [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, check) for check in order]
        for future in concurrent.futures.as_completed(futures):
            name, code, started, seconds, processor, log = future.result()
            usage.append((name, started, seconds, processor))
            ok = code == 0
            if name in misses:
                if ok:
                    print(f"FAIL {name} ({seconds:.0f} s): listed as a known miss but passed, the list is out of date")
                    failed.append(name)
                else:
                    print(f"MISS {name} ({seconds:.0f} s from {started:.0f} s): known miss, {misses[name]}")
                    missed.append(name)
            elif ok:
                print(f"PASS {name} ({seconds:.0f} s from {started:.0f} s)")
                passed.append(name)
                for line in log.read_text(errors="replace").splitlines():
                    if line.startswith("KNOWN MISS "):
                        print(f"    {line}")
                        missed.append(line[len("KNOWN MISS "):].split(":")[0])
            else:
                print(f"FAIL {name} ({seconds:.0f} s from {started:.0f} s, exit {code}), last lines of {log.relative_to(ROOT)}:")
                for line in log.read_text(errors="replace").splitlines()[-15:]:
                    print(f"    {line}")
                failed.append(name)
            sys.stdout.flush()

    if missed:
        print(f"known misses, each in the known-issues list: {', '.join(missed)}")
    (logs / "times.txt").write_text("# name | start s | wall s | processor s\n"
                                    + "".join(f"{line[0]} | {line[1]:.0f} | {line[2]:.0f} | {line[3]:.0f}\n"
                                              for line in usage))
    print(f"wall time {time.time() - begin:.0f} s with {args.jobs} checks at a time, "
          f"processor time {sum(line[3] for line in usage):.0f} s")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
