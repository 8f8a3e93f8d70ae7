#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_pin.py
# Abstract with ports moved, for the view checks
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--moves", required=True, help="lines of pin, port index, dx and dy in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    with open(args.moves) as handle:
        moves = [line.split() for line in handle if line.strip() and not line.startswith("#")]

    for pin, port, dx, dy in moves:
        if f"  PIN {pin}" not in lines:
            sys.exit(f"move pin: no pin {pin} in {args.lef}")
        start = lines.index(f"  PIN {pin}")
        end = lines.index(f"  END {pin}", start)
        ports = [row for row in range(start, end) if lines[row].strip() == "PORT"]
        if int(port) >= len(ports):
            sys.exit(f"move pin: {pin} has no port {port}")
        row = next(row for row in range(ports[int(port)], len(lines)) if lines[row].strip().startswith("RECT"))
        x1, y1, x2, y2 = (float(value) for value in re.findall(r"-?[0-9.]+", lines[row])[:4])
        dx, dy = float(dx), float(dy)
        lines[row] = f"        RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
        print(f"move pin: {pin} port {port} by {dx} {dy} um")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
