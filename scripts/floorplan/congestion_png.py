#!/usr/bin/env python3
"""Renders the global router's congestion table (percent per gcell) as a PNG."""
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("table", help="CSV from gui::dump_heatmap Routing")
parser.add_argument("png")
parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
args = parser.parse_args()

cells = []
with open(args.table) as table:
    for row in csv.DictReader(table):
        cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
if not cells:
    sys.exit(f"{args.table}: no gcells")

width_um = max(cell[2] for cell in cells)
height_um = max(cell[3] for cell in cells)
widths = [round(cell[2] - cell[0], 3) for cell in cells]
pitch = max(set(widths), key=widths.count)
columns = int(width_um / pitch + 0.999)
rows = int(height_um / pitch + 0.999)
grid = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in cells:
    grid[min(rows - 1, int(y0 / pitch))][min(columns - 1, int(x0 / pitch))] = value


# 0% dark blue, 50% green, 80% yellow, 100% and over red
def colour(value):
    stops = [(0, (20, 30, 90)), (50, (40, 170, 80)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return bytes(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


scale = args.scale
raw = bytearray()
for row in reversed(grid):
    line = b"".join(colour(value) * scale for value in row)
    for _ in range(scale):
        raw += b"\x00" + line


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    output.write(chunk(b"IEND", b""))

over = sum(1 for cell in cells if cell[4] > 100.0)
print(f"{len(cells)} gcells of {pitch:.1f} um, highest {max(cell[4] for cell in cells):.0f}%, over 100%: {over}")
