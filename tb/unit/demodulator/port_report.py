#!/usr/bin/env python3
import argparse
import pathlib
import sys

SAMPLE_RATE = 40e6
TURN = 2.0 ** 32
GOOD = 768          # 3.0 dB in 8.8, the good threshold of the lock rule


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def records(path):
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("//") or not line.strip():
            continue
        fields = line.split()
        try:
            rows.append((int(fields[0]), int(fields[2], 16)))
        except (IndexError, ValueError):
            sys.exit(f"FAIL {path} line {number} does not parse")
    return rows


def assist_fields(value):
    return {"freq": signed(value & 0xFFFFFFFF, 32), "phase": (value >> 32) & 0xFFFFFFFF,
            "delay_int": (value >> 72) & 0xFFFF, "tag": (value >> 92) & 0xFFFF,
            "index": (value >> 108) & 0xFFFF, "acquired": (value >> 124) & 1}


def meas_fields(value):
    return {"locked": value & 1, "snr": signed((value >> 1) & 0xFFFF, 16),
            "freq": signed((value >> 17) & 0xFFFFFFFF, 32), "phase": (value >> 49) & 0xFFFFFFFF,
            "index": (value >> 125) & 0xFFFF, "tag": (value >> 141) & 0xFFFF}


def scenario_links(path):
    links = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "link":
            settings = dict(zip(words[2::2], words[3::2]))
            links[int(words[1])] = {key: float(value) for key, value in settings.items()}
    return links


def absolute(near, index):
    return near + signed((index - near) & 0xFFFF, 16)


def main():
    parser = argparse.ArgumentParser(
        description="Lock, loop hold and assist error of every demodulator from the records of fsic_receiver --ports.")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--locked", nargs="*", default=[], help="LINK:PASS that must lock")
    parser.add_argument("--unlocked", nargs="*", default=[], help="LINK:PASS that must never lock")
    parser.add_argument("--assist-error-hz", type=float, help="bound on the first assist frequency error of every link")
    args = parser.parse_args()

    ports = pathlib.Path(args.ports)
    links = scenario_links(args.scenario)
    if not links:
        sys.exit(f"FAIL {args.scenario} names no link")
    failures = []

    # ASSIST ERROR
    # The first start assist of each link against the scenario's Doppler at the sample it names.
    for link in sorted(links):
        starts = [(step, assist_fields(value)) for step, value in records(ports / "demod" / f"pass1_link{link}_assist.txt")]
        starts = [(step, fields) for step, fields in starts if fields["acquired"]]
        if not starts:
            print(f"link {link}: no start assist")
            continue
        step, first = starts[0]
        at = absolute(step, first["index"])
        doppler = links[link].get("doppler_hz", 0.0) + links[link].get("doppler_rate_hz_s", 0.0) * at / SAMPLE_RATE
        error = first["freq"] * SAMPLE_RATE / TURN - doppler
        print(f"link {link}: first start assist at sample {at}, frequency error {error:+.1f} Hz, "
              f"{len(starts)} start assists")
        if args.assist_error_hz is not None and abs(error) > args.assist_error_hz:
            failures.append(f"link {link} assist error {error:+.1f} Hz above {args.assist_error_hz} Hz")

    # LOCK AND HOLD
    # Two blocks in a row below the good threshold hold both loops over the slot that follows, so
    # the next record of the same track must carry the same frequency.
    locked_seen = {}
    for link in sorted(links):
        for stage in (1, 2, 3):
            meas = [meas_fields(value) for _, value in records(ports / "demod" / f"pass{stage}_link{link}_meas.txt")]
            below = sum(1 for m in meas if m["snr"] < GOOD)
            first_lock = next((k for k, m in enumerate(meas) if m["locked"]), None)
            held = moved = 0
            for k in range(2, len(meas)):
                same_track = all(((meas[j]["tag"] - meas[j - 1]["tag"]) & 0xFFFF) == 512 for j in (k - 1, k))
                if same_track and meas[k - 1]["snr"] < GOOD and meas[k - 2]["snr"] < GOOD:
                    if meas[k]["freq"] == meas[k - 1]["freq"]:
                        held += 1
                    else:
                        moved += 1
            locked_seen[(link, stage)] = first_lock is not None
            lock_text = f"locked from block {first_lock}" if first_lock is not None else "never locked"
            print(f"link {link} pass {stage}: {len(meas)} blocks, {below} below 3.0 dB, {lock_text}, "
                  f"held over {held} slots, moved in {moved} held slots")
            if moved:
                failures.append(f"link {link} pass {stage}: frequency moved in {moved} held slots")

    for wanted, expect in [(item, True) for item in args.locked] + [(item, False) for item in args.unlocked]:
        link, stage = (int(part) for part in wanted.split(":"))
        if locked_seen.get((link, stage)) != expect:
            failures.append(f"link {link} pass {stage} {'never locked' if expect else 'locked'}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} port report of {args.ports}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
