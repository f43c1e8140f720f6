#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4
UNITS = [
    ("demod", (220, 60, 60)),
    ("remod", (60, 120, 220)),
    ("subtract", (40, 180, 200)),
    ("estimat", (230, 160, 30)),
    ("defram", (140, 70, 180)),
    ("mac", (60, 170, 80)),
    ("host", (120, 120, 40)),
    ("spi", (120, 120, 40)),
    ("register", (120, 120, 40)),
    ("capture", (240, 100, 180)),
    ("fifo", (240, 100, 180)),
    ("correction", (240, 100, 180)),
]
OTHER = (150, 150, 150)


def colour(name):
    lower = name.lower()
    for key, rgb in UNITS:
        if key in lower:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_cells(path):
    # A placed design written by nextpnr --write carries each cell's bel as X<x>/Y<y>/<site>.
    if path.suffix == ".json":
        cells = []
        for module in json.loads(path.read_text())["modules"].values():
            for name, cell in module["cells"].items():
                match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
                if match:
                    cells.append((name, cell["type"], int(match[1]), int(match[2])))
        return cells
    cells = []
    for line in path.read_text().splitlines():
        name, kind, x, y = line.rsplit(",", 3)
        cells.append((name, kind, int(x), int(y)))
    return cells


def main():
    cells = read_cells(Path(sys.argv[1]))
    if not cells:
        sys.exit("plot_placement: no placed cells")
    width = (max(c[2] for c in cells) + 1) * SCALE
    height = (max(c[3] for c in cells) + 1) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    counts = {}
    for name, kind, x, y in cells:
        rgb = colour(name)
        counts[rgb] = counts.get(rgb, 0) + 1
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = list(rgb)
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement picture {sys.argv[2]}: {len(cells)} cells, {width}x{height} pixels")


if __name__ == "__main__":
    main()
