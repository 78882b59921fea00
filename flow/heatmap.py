#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import REGIONS  # noqa: E402

SCALE = 6
OUTLINE = (90, 160, 255)


def read_grid(path):
    # router2 writes one line per column (x) with one overuse count per row (y)
    grid = []
    with open(path) as handle:
        for row in csv.reader(handle):
            values = [int(value) for value in row if value.strip() != ""]
            if values:
                grid.append(values)
    if not grid:
        raise ValueError(f"{path}: no overuse grid")
    return grid


def by_region(grid):
    totals = Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            name = "outside"
            for region, (x0, y0, x1, y1), only in REGIONS:
                if only is None and x0 <= x <= x1 and y0 <= y <= y1:
                    name = region
                    break
            totals[name] += value
    return totals


def by_unit(path, depth):
    totals = Counter()
    with open(path) as handle:
        for row in csv.reader(handle):
            if len(row) < 2:
                continue
            name = re.sub(r"(_LUT4|_TRELLIS|_CCU2C|_DP16KD|\$).*", "", row[0])
            parts = name.split(".")
            totals[".".join(parts[:depth])] += int(row[1])
    return totals


def write_png(grid, path):
    width, height = len(grid) * SCALE, max(len(column) for column in grid) * SCALE
    peak = max(max(column) for column in grid) or 1
    pixels = [[(20, 20, 20)] * width for _ in range(height)]
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            if value:
                level = min(1.0, value / peak) ** 0.5
                colour = (int(80 + 175 * level), int(60 * (1 - level)), int(40 * (1 - level)))
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # region outlines
    for _, (x0, y0, x1, y1), only in REGIONS:
        if only is not None:
            continue
        left, right = x0 * SCALE, min(width - 1, (x1 + 1) * SCALE - 1)
        top, bottom = y0 * SCALE, min(height - 1, (y1 + 1) * SCALE - 1)
        for px in range(left, right + 1):
            pixels[top][px] = pixels[bottom][px] = OUTLINE
        for py in range(top, bottom + 1):
            pixels[py][left] = pixels[py][right] = OUTLINE

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="overused routing wires of a router2 iteration, by region and unit")
    parser.add_argument("prefix", help="the --router2-heatmap prefix, with its folder")
    parser.add_argument("--iteration", type=int, help="default: the last one written")
    parser.add_argument("--png", help="picture of the overuse with the floorplan regions")
    parser.add_argument("--depth", type=int, default=2, help="instance levels per unit")
    args = parser.parse_args()

    folder, stem = os.path.split(args.prefix)
    pattern = re.compile(re.escape(stem) + r"_congestion_by_coordinate_(\d+)\.csv$")
    found = sorted(int(match.group(1)) for match in map(pattern.match, os.listdir(folder or ".")) if match)
    if not found:
        sys.exit(f"heatmap: no {stem}_congestion_by_coordinate_N.csv in {folder or '.'}")
    iteration = args.iteration if args.iteration is not None else found[-1]
    grid = read_grid(f"{args.prefix}_congestion_by_coordinate_{iteration}.csv")
    units = by_unit(f"{args.prefix}_congestion_by_net_{iteration}.csv", args.depth)

    print(f"heatmap: iteration {iteration}")
    regions = by_region(grid)
    total = sum(regions.values())
    for name, value in regions.most_common():
        print(f"heatmap: region {name:10s} {value:7d} {100.0 * value / max(total, 1):5.1f}%")
    for name, value in units.most_common(12):
        print(f"heatmap: unit {name:30s} {value:7d}")
    if args.png:
        write_png(grid, args.png)


if __name__ == "__main__":
    main()
