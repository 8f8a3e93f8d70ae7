#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_vt.py
# Cells and area by threshold flavour
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVORS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
SLVT_LIMIT_PCT = 35.0

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_cells(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"handoff vt: no module {module} in {path}")
    return Counter(master for master, _ in INSTANCE.findall(match.group(1))
                   if master not in ("module", "input", "output", "inout", "wire", "assign"))


def tally(masters, sizes):
    cells = Counter()
    area = Counter()
    physical = 0
    for master, count in masters.items():
        flavor = FLAVOR.search(master)
        if not flavor:
            continue
        if master.startswith(PHYSICAL_ONLY):
            physical += count
            continue
        if master not in sizes:
            sys.exit(f"handoff vt: no size of {master} in the cell LEFs")
        cells[flavor.group(1)] += count
        area[flavor.group(1)] += count * sizes[master]
    return cells, area, physical


def table(title, cells, area, physical):
    total_cells = sum(cells.values())
    total_area = sum(area.values())
    if total_cells == 0:
        sys.exit(f"handoff vt: no standard cells in {title}")
    lines = [title, ""]
    lines.append(f"  {'Flavour':<8} {'Cells':>8} {'Share':>7} {'Area (um2)':>12} {'Share':>7}")
    for suffix, name in FLAVORS:
        lines.append(f"  {name:<8} {cells[suffix]:>8,} {100 * cells[suffix] / total_cells:>6.1f}% "
                     f"{area[suffix]:>12,.1f} {100 * area[suffix] / total_area:>6.1f}%")
    lines.append(f"  {'total':<8} {total_cells:>8,} {100.0:>6.1f}% {total_area:>12,.1f} {100.0:>6.1f}%")
    share = 100 * cells["SL"] / total_cells
    verdict = "within" if share <= SLVT_LIMIT_PCT else "OVER"
    lines.append("")
    lines.append(f"  SLVT share of cells {share:.1f}%, {verdict} the limit of {SLVT_LIMIT_PCT:.0f}%; "
                 f"{physical:,} tap and filler cells left out")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = read_cells(args.netlist, args.top)
    cells, area, physical = tally(masters, sizes)
    lines = table(f"{args.top} {args.revision}, own cells by threshold flavour", cells, area, physical)

    if args.partition:
        copies = masters[args.partition]
        if copies == 0:
            sys.exit(f"handoff vt: no instance of {args.partition} in {args.top}")
        partition_cells, partition_area, partition_physical = tally(
            read_cells(args.partition_netlist, args.partition), sizes)
        for suffix, _ in FLAVORS:
            cells[suffix] += copies * partition_cells[suffix]
            area[suffix] += copies * partition_area[suffix]
        physical += copies * partition_physical
        lines += table(f"{args.top} {args.revision} with its {copies} copies of {args.partition}",
                       cells, area, physical)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
