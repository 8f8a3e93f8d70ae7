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
# memories are frozen, so none of them counts. A metal-only patch
# counts every cell.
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


def nets(path, section="NETS"):
    """Name to the whole statement of each net, spaces evened."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise SystemExit(f"eco changes: no {section} in {path}")
    statements = {}
    for statement in found.group(1).split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            statements[words[1]] = " ".join(words)
    return statements


def metal_only(args):
    """Cells, fill included, must stay exactly; only touched nets may change."""
    base = components(args.base)
    eco = components(args.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = sorted(set(base) & set(eco))
    moved = [name for name in kept if base[name][1:] != eco[name][1:]]
    resized = [name for name in kept if base[name][0] != eco[name][0]]
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    base_nets = nets(args.base)
    eco_nets = nets(args.eco)
    rerouted = sorted(name for name in set(base_nets) | set(eco_nets) if base_nets.get(name) != eco_nets.get(name))
    untouched = [name for name in rerouted if name.replace("\\", "") not in touched]
    power = nets(args.base, "SPECIALNETS") == nets(args.eco, "SPECIALNETS")
    fill = len([name for name in base if base[name][0].startswith("FILLER")])
    failed = added or removed or moved or resized or untouched or not power
    verdict = "FAIL" if failed else "pass"

    with open(args.out, "w") as out:
        out.write(f"base cells (fill, taps and memories in)        {len(base)}\n")
        out.write(f"fill cells of the base                         {fill}\n")
        out.write(f"revision cells                                 {len(eco)}\n")
        out.write(f"added                                          {len(added)}\n")
        out.write(f"moved                                          {len(moved)}\n")
        out.write(f"removed                                        {len(removed)}\n")
        out.write(f"resized                                        {len(resized)}\n")
        out.write(f"nets touched by the patch                      {len(touched)}\n")
        out.write(f"nets rerouted                                  {len(rerouted)}\n")
        out.write(f"nets rerouted that the patch did not touch     {len(untouched)}\n")
        out.write(f"supply nets and their wires                    {'unchanged' if power else 'CHANGED'}\n")
        out.write(f"{verdict}: metal-only, {len(added) + len(moved) + len(removed) + len(resized)} cells changed, "
                  f"{len(untouched)} other nets rerouted\n")
        for label, names, cells in (("added", added, eco), ("removed", removed, base)):
            for name in names:
                out.write(f"  {label:<8} {name} {cells[name][0]}\n")
        for name in moved:
            out.write(f"  moved    {name} {base[name][1:]} -> {eco[name][1:]}\n")
        for name in resized:
            out.write(f"  resized  {name} {base[name][0]} -> {eco[name][0]}\n")
        for name in rerouted:
            out.write(f"  rerouted {name}{'' if name not in untouched else ' (not touched)'}\n")
    print(f"eco changes: {verdict}, {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized; {len(rerouted)} nets rerouted, {len(untouched)} of them not touched")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base partition")
    parser.add_argument("--eco", required=True, help="final DEF of the revision")
    parser.add_argument("--limit-pct", type=float, help="added and moved cells allowed, in %% of the base's")
    parser.add_argument("--metal-only", action="store_true", help="allow no change of any cell")
    parser.add_argument("--touched", help="nets that a metal-only patch may reroute, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.metal_only:
        if not args.touched:
            parser.error("--metal-only needs --touched")
        metal_only(args)
        return
    if args.limit_pct is None:
        parser.error("--limit-pct is needed unless --metal-only")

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
