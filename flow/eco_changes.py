#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_changes.py
# Cells added, moved, removed and resized by an ECO
# ------------------------------------------------------------------

import argparse
import math
import re
import sys

# Fill is removed and put back around every patch, and taps and
# memories are frozen, so none of them counts.
UNCOUNTED = re.compile(r"^(FILLER|TAPCELL|fake)")


def components(path):
    """Name to (master, status, x, y, orientation) of each component."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco changes: no COMPONENTS in {path}")
    found = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            status, x, y, orientation = place.groups()
            found[name] = (master, status, int(x), int(y), orientation)
        else:
            found[name] = (master, "UNPLACED", None, None, None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base partition")
    parser.add_argument("--eco", required=True, help="final DEF of the revision")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = {name: cell for name, cell in components(args.base).items() if not UNCOUNTED.match(cell[0])}
    eco = {name: cell for name, cell in components(args.eco).items() if not UNCOUNTED.match(cell[0])}

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = sorted(set(base) & set(eco))
    moved = [name for name in kept if base[name][2:] != eco[name][2:]]
    resized = [name for name in kept if base[name][0] != eco[name][0]]
    limit = math.floor(len(base) * args.limit_pct / 100)
    changed = len(added) + len(moved)
    verdict = "pass" if changed <= limit else "FAIL"

    with open(args.out, "w") as out:
        out.write(f"base cells (fill, taps and memories left out)  {len(base)}\n")
        out.write(f"revision cells                                 {len(eco)}\n")
        out.write(f"added                                          {len(added)}\n")
        out.write(f"moved                                          {len(moved)}\n")
        out.write(f"removed                                        {len(removed)}\n")
        out.write(f"resized                                        {len(resized)}\n")
        out.write(f"added and moved                                {changed}\n")
        out.write(f"limit, {args.limit_pct}% of the base cells             {limit}\n")
        out.write(f"{verdict}: {changed} of {limit} cells added or moved\n")
        for label, names, cells in (("added", added, eco), ("removed", removed, base)):
            for name in names:
                out.write(f"  {label:<8} {name} {cells[name][0]}\n")
        for name in moved:
            out.write(f"  moved    {name} {base[name][2:]} -> {eco[name][2:]}\n")
        for name in resized:
            out.write(f"  resized  {name} {base[name][0]} -> {eco[name][0]}\n")
    print(f"eco changes: {verdict}, {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized; {changed} of {limit} allowed")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
