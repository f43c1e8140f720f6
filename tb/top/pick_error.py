#!/usr/bin/env python3
"""Print the plusargs that put an ADC data error into the data of one expected frame."""
import sys

case_dir = sys.argv[1]
datagram_index = int(sys.argv[2]) if len(sys.argv) > 2 else 2

expected = [line.split()[:3] for line in open(f"{case_dir}/datagrams.txt") if line.strip() and not line.startswith("#")]
if len(expected) <= datagram_index:
    sys.exit(f"pick_error: only {len(expected)} expected datagrams in {case_dir}")
link, frame_count = int(expected[datagram_index][0]), int(expected[datagram_index][1])

frame = None
for line in open(f"{case_dir}/tx_frames.txt"):
    fields = line.split()
    if fields and not fields[0].startswith(("#", "//")) and int(fields[0]) == link and int(fields[2]) == frame_count:
        frame = int(fields[1])
if frame is None:
    sys.exit(f"pick_error: frame counter {frame_count} of link {link} not transmitted")

# Four data symbols in the middle of slot 0
peak = None
for line in open(f"{case_dir}/tx_symbols.txt"):
    fields = line.split()
    if (fields and not fields[0].startswith(("#", "//")) and int(fields[0]) == link and int(fields[2]) == frame
            and int(fields[3]) == 0 and int(fields[4]) == 300):
        peak = int(float(fields[7]))
        break
if peak is None:
    sys.exit("pick_error: symbol not found")
print(f"+error_sample={peak - 6} +error_length=16 +error_link={link} +error_frame={frame_count}")
