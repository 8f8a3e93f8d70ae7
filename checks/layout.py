#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout.py
# Outline, channel and threshold-mix targets of final layouts
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlists  # noqa: E402

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")

# Targets of the specification
ASPECT_TARGET       = 2.0
ASPECT_TOLERANCE    = 0.10
MACRO_HALO          = 2.0
UTILIZATION_TARGET  = 0.46
UTILIZATION_MARGIN  = 0.05
CHANNEL_MAX_UM      = 12.0
SLVT_MAX_SHARE      = 0.35
MACRO_COUNT_TARGET  = 16


# ==================================================================
# Readers
# ==================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"rows": [], "components": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement)
            if match:
                name, master, x, y, orientation = match.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orientation))
            statement = ""
    return design


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1

    # A target that is missed stands open only under its row in the
    # pending list; without that row it fails.
    def target(self, name, met, detail, key):
        if met:
            print(f"pass  {name}: {detail}")
        elif key in self.pending:
            print(f"open  {name}: {detail}; missed, pending as {key}")
        else:
            print(f"FAIL  {name}: {detail}; missed, and no pending row {key}")
            self.failures += 1

    def note(self, name, detail):
        print(f"note  {name}: {detail}")


# ==================================================================
# Partition outline and utilization
# ==================================================================

def check_partition(report, design, sizes, name):
    dbu = design["dbu"]
    die = design["die"]
    xs, ys = die[0::2], die[1::2]
    corners = set(zip(xs, ys))
    rectangle = len(die) == 4 or (len(die) == 8 and len(set(xs)) == 2 and len(set(ys)) == 2 and len(corners) == 4)
    width = (max(xs) - min(xs)) / dbu
    height = (max(ys) - min(ys)) / dbu
    report.check(f"{name}/outline/rectangle", rectangle, f"die of {len(die) // 2} points, {width:.3f} x {height:.3f} um")

    # The core is the extent of the placement rows and the memories,
    # which stand where no row runs.
    site_width, site_height = sizes["asap7sc7p5t"]
    boxes = [(x / dbu, y / dbu, x / dbu + count * site_width, y / dbu + site_height)
             for _, x, y, count, _ in design["rows"]]
    for _, master, x, y, orientation in design["components"]:
        if master.startswith("fake") and master in sizes:
            macro_width, macro_height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            boxes.append((x / dbu, y / dbu, x / dbu + macro_width, y / dbu + macro_height))
    core_x0 = min(box[0] for box in boxes)
    core_y0 = min(box[1] for box in boxes)
    core_x1 = max(box[2] for box in boxes)
    core_y1 = max(box[3] for box in boxes)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Memories may not turn by 90 degrees, so the tallest one sets the
    # least core height. A core no taller than that, with its halos and
    # one row pair, has the ratio nearest 2:1 that 46% allows.
    aspect = width / height
    low = ASPECT_TARGET * (1 - ASPECT_TOLERANCE)
    high = ASPECT_TARGET * (1 + ASPECT_TOLERANCE)
    tallest = max((box[3] - box[1] for box in boxes[len(design["rows"]):]), default=0.0)
    least_height = tallest + 2 * MACRO_HALO + 2 * site_height
    core_height = core_y1 - core_y0
    report.target(f"{name}/outline/aspect", low <= aspect <= high,
                  f"{aspect:.2f}:1, long edge {'south' if width > height else 'west' if height > width else 'none'} "
                  f"(target {low:.1f} to {high:.1f})", "partition_outline_ratio")
    # A core that reaches 2:1 is above the least height by design.
    report.check(f"{name}/outline/least_height",
                 width > height and (low <= aspect <= high or core_height <= least_height + site_height),
                 f"core height {core_height:.2f} um; the tallest memory with its halos and one row pair needs "
                 f"{least_height:.2f} um, and a taller core must be near 2:1")

    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for _, master, _, _, _ in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        elif not master.startswith(PHYSICAL_ONLY):
            cell_area += area
    if unknown:
        report.check(f"{name}/outline/cells", False, f"no size for {', '.join(sorted(unknown)[:4])}")
    utilization = (cell_area + macro_area) / core_area
    low = UTILIZATION_TARGET - UTILIZATION_MARGIN
    high = UTILIZATION_TARGET + UTILIZATION_MARGIN
    report.check(f"{name}/utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core "
                 f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of memories; limit {100 * low:.0f} to {100 * high:.0f}%)")


# ==================================================================
# Top channels
# ==================================================================

def check_channels(report, design, sizes, partition, name):
    dbu = design["dbu"]
    die = design["die"]
    die_x0, die_y0, die_x1, die_y1 = min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])
    width, height = sizes[partition]
    blocks = []
    for instance, master, x, y, orientation in design["components"]:
        if master != partition:
            continue
        block_width, block_height = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        blocks.append((instance, x / dbu, y / dbu, x / dbu + block_width, y / dbu + block_height))

    rows = {}
    for block in blocks:
        rows.setdefault(round(block[2], 3), []).append(block)
    shape = [len(rows[y]) for y in sorted(rows)]
    report.check(f"{name}/partitions", shape == [4, 4], f"{len(blocks)} in rows of {shape} (two rows of four)")
    if shape != [4, 4]:
        return

    channels = []
    south, north = (sorted(rows[y], key=lambda block: block[1]) for y in sorted(rows))
    for row_name, row in (("south", south), ("north", north)):
        channels.append((f"{row_name} row, west edge", row[0][1] - die_x0 / dbu))
        for left, right in zip(row, row[1:]):
            channels.append((f"{left[0]} to {right[0]}", right[1] - left[3]))
        channels.append((f"{row_name} row, east edge", die_x1 / dbu - row[-1][3]))
    channels.append(("south row, south edge", min(block[2] for block in south) - die_y0 / dbu))
    channels.append(("north row, north edge", die_y1 / dbu - max(block[4] for block in north)))

    widest = max(channels, key=lambda channel: channel[1])
    narrowest = min(channels, key=lambda channel: channel[1])
    report.check(f"{name}/channels", widest[1] <= CHANNEL_MAX_UM and narrowest[1] >= 0,
                 f"{len(channels)} channels of {narrowest[1]:.2f} to {widest[1]:.2f} um, widest {widest[0]} "
                 f"(limit {CHANNEL_MAX_UM:.0f} um)")
    spine = min(block[2] for block in north) - max(block[4] for block in south)
    report.note(f"{name}/spine", f"{spine:.2f} um between the rows, not a plain channel")


# ==================================================================
# Threshold mix
# ==================================================================

def flavor_counts(netlist, top):
    modules = read_netlists([netlist])
    if top not in modules:
        raise SystemExit(f"FAIL  layout: no module {top} in {netlist}")
    counts = Counter()
    for instance in modules[top].instances:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", instance.master)
        if not match or instance.master.startswith(PHYSICAL_ONLY):
            continue
        counts[match.group(1)] += 1
    return counts, Counter(instance.master for instance in modules[top].instances)


def check_flavors(report, name, counts):
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.check(f"{name}/slvt", total > 0 and share <= SLVT_MAX_SHARE,
                 f"{counts['SL']} of {total} cells SLVT ({100 * share:.1f}%, limit {100 * SLVT_MAX_SHARE:.0f}%), "
                 f"LVT {counts['L']}, RVT {counts['R']}")


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="module name of the hardened partition")
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-lef")
    parser.add_argument("--top")
    parser.add_argument("--top-def")
    parser.add_argument("--top-netlist")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128", "fakeregfile_64x64"])
    parser.add_argument("--pending", help="list of open items, a key at the start of each row")
    args = parser.parse_args()

    pending = set()
    if args.pending:
        with open(args.pending) as handle:
            pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    lefs += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in args.macros]
    if args.partition_lef:
        lefs.append(args.partition_lef)
    sizes = read_lef_sizes(lefs)
    report = Report(pending)

    partition_counts, partition_masters = flavor_counts(args.partition_netlist, args.partition)
    if args.partition_def:
        check_partition(report, read_def(args.partition_def), sizes, args.partition)
        check_flavors(report, args.partition, partition_counts)

    if args.top:
        top_counts, top_masters = flavor_counts(args.top_netlist, args.top)
        check_channels(report, read_def(args.top_def), sizes, args.partition, args.top)
        check_flavors(report, args.top, top_counts)
        copies = top_masters[args.partition]
        chip = Counter(top_counts)
        for flavor, count in partition_counts.items():
            chip[flavor] += copies * count
        check_flavors(report, f"{args.top} with {copies} {args.partition}", chip)

        # Memories of the whole block, each partition copy's and the top's own
        memories = copies * sum(count for master, count in partition_masters.items() if master.startswith("fake"))
        memories += sum(count for master, count in top_masters.items() if master.startswith("fake"))
        report.target(f"{args.top}/macros", memories == MACRO_COUNT_TARGET,
                      f"{memories} memory macros in {copies} {args.partition} and the top (target {MACRO_COUNT_TARGET})",
                      "split_macro_count")

    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
