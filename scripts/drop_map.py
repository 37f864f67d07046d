#!/usr/bin/env python3
"""Static IR drop map from the sign-off command's per-cell voltage files.

Reads NET.voltage.csv (instance, terminal, layer, x, y, voltage) of the
power and the ground net, bins the cells into square windows and prints,
for each window, the worst drop in percent of the supply. With --png it
also draws the map.
"""

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: cannot read {row}")
            points.append((float(row[3]), float(row[4]), float(row[5])))
    if not points:
        sys.exit(f"{path}: no cells")
    return points


def colour(level):
    """Blue for no drop, yellow at half the scale, red at its top."""
    if level < 0.5:
        mix = level / 0.5
        return (int(255 * mix), int(255 * mix), int(255 * (1 - mix)))
    mix = (level - 0.5) / 0.5
    return (255, int(255 * (1 - mix)), 0)


def write_png(path, grid, worst, scale):
    rows = []
    for line in reversed(grid):
        row = bytearray([0])
        for value in line:
            level = 0.0 if value is None else min(1.0, value / worst)
            pixel = (40, 40, 40) if value is None else colour(level)
            row += bytes(pixel) * scale
        rows.extend([bytes(row)] * scale)
    height = len(grid) * scale
    width = len(grid[0]) * scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    data = b"".join(rows)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="voltage file of the power net")
    parser.add_argument("--ground", required=True, help="voltage file of the ground net")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--png", help="picture of the map, blue to yellow to red, grey where no cell is")
    parser.add_argument("--scale", type=int, default=8, help="pixels a window in the picture")
    parser.add_argument("--worst", type=float, help="drop in percent drawn full red, by default the map's worst")
    args = parser.parse_args()

    drops = []
    for x, y, volts in read_voltages(args.power):
        drops.append((x, y, 100.0 * (args.volts - volts) / args.volts))
    for x, y, volts in read_voltages(args.ground):
        drops.append((x, y, 100.0 * volts / args.volts))
    columns = int(max(x for x, _, _ in drops) // args.window) + 1
    rows = int(max(y for _, y, _ in drops) // args.window) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = int(x // args.window)
        row = int(y // args.window)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    worst = max(value for line in grid for value in line if value is not None)
    print(f"worst drop {worst:.3f}% of {args.volts} V, windows of {args.window:g} um, north at the top")
    for row in reversed(range(rows)):
        print(f"{row * args.window:6.0f} " + " ".join("  . " if v is None else f"{v:4.2f}" for v in grid[row]))
    if args.png:
        write_png(args.png, grid, args.worst or worst, args.scale)


if __name__ == "__main__":
    main()
