#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py
# Global route demand picture from the routing guides
# ------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

# Tracks per um on each routing layer of the platform
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path):
    """Boxes (x0, y0, x1, y1, layer) of every net's guide."""
    boxes = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
                boxes.append((x0, y0, x1, y1, match.group(5)))
    if not boxes:
        raise SystemExit(f"congestion map: no guide boxes in {path}")
    return boxes


def read_def(path):
    """Database units, die box and the placed components by master."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"congestion map: no units or die area in {path}")
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), placed


# Blue through green and yellow to red at 100%, white above it
def colour(usage):
    if usage > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 150, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", type=int, default=4, help="gcells a side of each window")
    parser.add_argument("--pixels", type=int, default=4, help="pixels a side of each window")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the blocks whose outlines are drawn")
    parser.add_argument("--layers", nargs="*", default=["M4", "M5", "M6", "M7"],
                        help="layers counted; M2 and M3 carry mostly pin access")
    parser.add_argument("--top", type=int, default=5, help="windows to list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, (die_x0, die_y0, die_x1, die_y1), placed = read_def(args.def_file)
    boxes = read_guides(args.guides)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = (die_x1 - die_x0 + gcell - 1) // gcell
    rows = (die_y1 - die_y0 + gcell - 1) // gcell

    # Guide demand: one track in each gcell that a box covers
    demand = {layer: {} for layer in args.layers if layer in PITCH_UM}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in demand:
            continue
        cells = demand[layer]
        for column in range((x0 - die_x0) // gcell, (x1 - die_x0) // gcell):
            for row in range((y0 - die_y0) // gcell, (y1 - die_y0) // gcell):
                cells[(column, row)] = cells.get((column, row), 0) + 1

    # Window usage: the fullest layer's demand against its tracks
    window = args.window
    window_columns = (columns + window - 1) // window
    window_rows = (rows + window - 1) // window
    capacity = {layer: gcell / units / PITCH_UM[layer] * window * window for layer in demand}
    usage = [[0.0] * window_columns for _ in range(window_rows)]
    for layer, cells in demand.items():
        totals = {}
        for (column, row), count in cells.items():
            key = (column // window, row // window)
            totals[key] = totals.get(key, 0) + count
        for (column, row), total in totals.items():
            usage[row][column] = max(usage[row][column], total / capacity[layer])

    # Picture, north up, with block outlines in grey
    pixels_per = args.pixels
    width = window_columns * pixels_per
    height = window_rows * pixels_per
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(window_rows):
        rgb_row = [colour(usage[row][column]) for column in range(window_columns)]
        for offset in range(pixels_per):
            line = pixels[height - 1 - (row * pixels_per + offset)]
            for column, rgb in enumerate(rgb_row):
                for step in range(pixels_per):
                    line[column * pixels_per + step] = rgb
    scale = pixels_per / (window * gcell)
    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            for master, block_width, block_height in re.findall(
                    r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[master] = (float(block_width) * units, float(block_height) * units)
    for _, master, x, y, orientation in placed:
        if master not in sizes:
            continue
        block_width, block_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        left = int((int(x) - die_x0) * scale)
        right = min(width - 1, int((int(x) + block_width - die_x0) * scale))
        bottom = int((int(y) - die_y0) * scale)
        top = min(height - 1, int((int(y) + block_height - die_y0) * scale))
        for column in range(left, right + 1):
            pixels[height - 1 - bottom][column] = (160, 160, 160)
            pixels[height - 1 - top][column] = (160, 160, 160)
        for row in range(bottom, top + 1):
            pixels[height - 1 - row][left] = (160, 160, 160)
            pixels[height - 1 - row][right] = (160, 160, 160)
    write_png(args.out, width, height, pixels)

    # Fullest windows
    ranked = sorted(((usage[row][column], column, row) for row in range(window_rows)
                     for column in range(window_columns)), reverse=True)
    side = window * gcell / units
    print(f"congestion map: {window_columns} x {window_rows} windows of {side:.2f} um, {args.out}")
    for value, column, row in ranked[:args.top]:
        print(f"window ({die_x0 / units + column * side:.1f}, {die_y0 / units + row * side:.1f}) um: {100 * value:.0f}%")
    over = sum(1 for value, _, _ in ranked if value > 1.0)
    print(f"windows over 100%: {over}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
