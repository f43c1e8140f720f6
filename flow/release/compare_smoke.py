#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RECORD = re.compile(r"^(READ|WRITE|ACTIVITY|FRAME|RGMII) ")
FRAME = re.compile(r"^FRAME (\d+) at (\d+) ns, (\d+) bytes, ethertype ([0-9a-f]{4}), TX_ER (\d)$")
BYTES = re.compile(r"^RGMII (\d+) (\d+) ([0-9a-fx]*)$")
RESULT = re.compile(r"^RESULT (PASS|FAIL) after (\d+) us, (\d+) failures$")


def read_run(path):
    if not path.is_file():
        return None, [], [f"{path} is missing"]
    records, problems, result = [], [], None
    for line in path.read_text(errors="replace").splitlines():
        if RECORD.match(line):
            records.append(line.strip())
        elif match := RESULT.match(line):
            result = match[1]
        elif line.startswith("FAIL"):
            problems.append(line.strip())
    if result is None:
        problems.append(f"{path} has no RESULT line, so the run did not finish")
    elif result != "PASS":
        problems.append(f"{path} reports RESULT {result}")
    return result, records, problems


# Frames as the harness printed them, preamble to FCS, keyed by their number.
def frames_of(records, problems):
    frames, texts = {}, {}
    for record in records:
        if match := FRAME.match(record):
            frames[int(match[1])] = {"start_ns": int(match[2]), "length": int(match[3]), "ethertype": match[4],
                                     "tx_er": int(match[5])}
            texts[int(match[1])] = ""
        elif record.startswith("FRAME"):
            problems.append(f"cannot parse '{record}'")
        elif record.startswith("RGMII"):
            match = BYTES.match(record)
            if not match or int(match[1]) not in texts or int(match[2]) * 2 != len(texts[int(match[1])]):
                problems.append(f"cannot place '{record}'")
                continue
            texts[int(match[1])] += match[3]
    result = []
    for number, frame in sorted(frames.items()):
        if len(texts[number]) != 2 * frame["length"]:
            problems.append(f"frame {number} has {len(texts[number]) // 2} of its {frame['length']} bytes")
        result.append({"number": number, **frame, "data": texts[number]})
    return result


# The UDP payload of every datagram must be one that the bit-exact model expects. The headers are
# left out, because the model's case sets other addresses and ports than the harness keeps.
def check_payloads(frames, model_path, problems):
    if not model_path.is_file():
        problems.append(f"{model_path} is missing")
        return []
    expected = {}
    for line in model_path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            problems.append(f"cannot parse '{line}' in {model_path}")
            continue
        expected[fields[3][84:-8]] = fields[1]
    notes = []
    for frame in frames:
        if frame["ethertype"] != "0800":
            continue
        payload = frame["data"][16 + 84:-8]
        if payload in expected:
            notes.append(f"datagram {frame['number']}: UDP payload of {len(payload) // 2} bytes equals the model's, frame count {expected[payload]}")
        else:
            problems.append(f"datagram {frame['number']}: UDP payload is not one of the model's {len(expected)} datagrams")
    return notes


def main():
    parser = argparse.ArgumentParser(description="Compare the smoke transcripts of the RTL and the netlist record by record.")
    parser.add_argument("rtl", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--require", action="append", default=[], help="regular expression that some record of both runs must match")
    parser.add_argument("--model-datagrams", type=Path, help="the model's datagrams.txt for the UDP payload check")
    args = parser.parse_args()
    _, rtl, rtl_problems = read_run(args.rtl)
    _, netlist, netlist_problems = read_run(args.netlist)
    problems = [f"RTL: {problem}" for problem in rtl_problems] + [f"netlist: {problem}" for problem in netlist_problems]
    for pattern in args.require:
        for name, records in (("RTL", rtl), ("netlist", netlist)):
            if not any(re.search(pattern, record) for record in records):
                problems.append(f"{name}: no record matches '{pattern}'")
    notes = []
    if args.model_datagrams:
        for name, records in (("RTL", rtl), ("netlist", netlist)):
            found = []
            frames = frames_of(records, found)
            notes += [f"{name} {note}" for note in check_payloads(frames, args.model_datagrams, found)]
            problems += [f"{name}: {problem}" for problem in found]

    # RECORD BY RECORD
    rows = []
    for index in range(max(len(rtl), len(netlist))):
        left = rtl[index] if index < len(rtl) else "(none)"
        right = netlist[index] if index < len(netlist) else "(none)"
        same = left == right
        rows.append((left, right, same))
        if not same:
            problems.append(f"record {index + 1} differs: RTL '{left}', netlist '{right}'")
    if not rtl or not netlist:
        problems.append("no records to compare")

    print("## Netlist smoke test\n")
    print("| RTL (Verilator) | Netlist (Verilator) | Match |")
    print("|---|---|---|")
    for left, right, same in rows:
        print(f"| `{left}` | `{right}` | {'yes' if same else 'no'} |")
    print()
    for note in notes:
        print(note)
    for problem in problems:
        print(f"problem: {problem}")
    print(f"{len(rows)} records, {sum(not same for _, _, same in rows)} differ, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
