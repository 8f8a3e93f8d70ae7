#!/usr/bin/env python3
# ------------------------------------------------------------------
# count_cells.py
# Instance counts of routed levels by kind
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MEMORY        = re.compile(r"fake(ram|regfile)_")

# Instances that layout adds, by the name that each step gives them
LAYOUT_KINDS = [
    ("port buffers", re.compile(r"port_buffer_")),
    ("clock buffers", re.compile(r"(clkbuf_|clock_trunk_|clock_tree_|clock_tap_)")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew|max_length|wire|split|max_cap|fanout)\d+$")),
    ("scan output buffers", re.compile(r"scan_out_buffer_")),
    ("logic rebuilt by repair", re.compile(r"remap\d+$")),
    ("spare cells", re.compile(r"spare_")),
    ("taps and end caps", re.compile(r"(TAP_|PHY_EDGE_ROW_)")),
    ("fill", re.compile(r"FILLER_")),
]
ROW_ORDER = ["logic from synthesis", "tie cells added by repair"] + [kind for kind, _ in LAYOUT_KINDS]

# Buffers that a net passes through unchanged
THROUGH_KINDS = {"port buffers", "clock buffers", "hold buffers", "repair buffers"}

# Signal groups, by the partition pin or port that a net reaches
PARTITION_PINS = [
    ("partition clock", re.compile(r"clk$")),
    ("partition reset", re.compile(r"rst_n$")),
    ("partition PCS inputs", re.compile(r"pcs_")),
    ("partition record links", re.compile(r"rec_")),
    ("partition register bus", re.compile(r"csr_")),
    ("partition timebase", re.compile(r"timebase")),
    ("partition scan enable", re.compile(r"scan_en$")),
    ("partition scan chains", re.compile(r"scan_(in|out)")),
]
PORTS = [
    ("clock ports", re.compile(r"(reg_)?clk$")),
    ("reset ports", re.compile(r"(reg_)?rst_n$")),
    ("PCS ports", re.compile(r"pcs\d*_")),
    ("record ports", re.compile(r"rec_")),
    ("register bus ports", re.compile(r"csr_")),
    ("register port", re.compile(r"reg_")),
    ("timebase ports", re.compile(r"timebase")),
    ("scan enable and test mode ports", re.compile(r"(scan_en|test_mode)$")),
    ("scan ports", re.compile(r"scan_(in|out)")),
]


def plain(name):
    return name.replace("\\", "")


def synthesized(path):
    cells = {}
    statement = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = statement.match(line)
            if match and match.group(1) != "module":
                cells[plain(match.group(2))] = match.group(1)
    return cells


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    nets[net] = []
                    words = words[2:]
                elif words[0] in ("+", "NEW"):
                    net = None
                if net is not None:
                    text = " ".join(words)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[net].append((plain(instance), plain(pin)))
                    if "+" in words:
                        net = None
    return components, nets


def kind_of(name, master, netlist):
    if not STANDARD_CELL.search(master):
        return master
    if name in netlist:
        return "logic from synthesis"
    for kind, pattern in LAYOUT_KINDS:
        if pattern.match(name):
            return kind
    if master.startswith("TIE"):
        return "tie cells added by repair"
    raise SystemExit(f"count_cells: no kind for {name} ({master})")


def unit_of(name, level):
    if "." not in name:
        return level
    return re.split(r"[.\[$]", name)[0]


def group_of(partition_pins, ports, memory_pins, units):
    for names, groups in ((partition_pins, PARTITION_PINS), (ports, PORTS)):
        for group, pattern in groups:
            if any(pattern.match(name) for name in names):
                return group
    if memory_pins:
        return "memory pins"
    if len(units) == 1:
        return "within " + next(iter(units))
    if units:
        return "between units"
    return "unnamed logic"


def count_level(folder):
    level = os.path.basename(os.path.normpath(folder))
    netlist = synthesized(os.path.join(folder, "1_synth.v"))
    components, nets = read_def(os.path.join(folder, "final.def"))
    kinds = {name: kind_of(name, master, netlist) for name, master in components.items()}

    # Nets joined through buffers form one signal
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    through = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, _ in pins:
            if kinds.get(instance) in THROUGH_KINDS:
                through[instance].append(net)
    for joined in through.values():
        for net in joined[1:]:
            parent[root(net)] = root(joined[0])

    ports = collections.defaultdict(set)
    partition_pins = collections.defaultdict(set)
    memory_ends = collections.defaultdict(bool)
    units = collections.defaultdict(set)
    for net, pins in nets.items():
        for instance, pin in pins:
            kind = kinds.get(instance)
            if instance == "PIN":
                ports[root(net)].add(pin)
            elif kind is not None and MEMORY.match(components[instance]):
                memory_ends[root(net)] = True
            elif kind is not None and not STANDARD_CELL.search(components[instance]):
                partition_pins[root(net)].add(pin)
            elif kind == "logic from synthesis" and not instance.startswith("_"):
                units[root(net)].add(unit_of(instance, level))

    signal_of = {}
    for net, pins in nets.items():
        for instance, _ in pins:
            if kinds.get(instance) in ("hold buffers", "repair buffers"):
                signal_of[instance] = root(net)

    carried = collections.defaultdict(lambda: collections.Counter())
    signals = collections.defaultdict(lambda: collections.defaultdict(set))
    for instance, signal in signal_of.items():
        group = group_of(partition_pins[signal], ports[signal], memory_ends[signal], units[signal])
        carried[group][kinds[instance]] += 1
        signals[group][kinds[instance]].add(signal)

    counts = collections.Counter(kinds.values())
    for kind in ("repair buffers", "hold buffers"):
        if sum(carried[group][kind] for group in carried) != counts[kind]:
            raise SystemExit(f"count_cells: {level} has {kind} on no net")

    synthesized_cells = sum(1 for master in netlist.values() if STANDARD_CELL.search(master))
    return synthesized_cells, counts, carried, signals


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Instance counts of routed levels by kind")
    parser.add_argument("folders", nargs="+", help="level build folders with final.def and 1_synth.v")
    parser.add_argument("--signals", nargs="*", default=[], metavar="LEVEL",
                        help="levels whose hold and repair buffers are listed by signal")
    arguments = parser.parse_args()

    levels = [(os.path.basename(os.path.normpath(folder)), count_level(folder)) for folder in arguments.folders]
    names = [name for name, _ in levels]

    # Instances by kind
    macros = sorted({kind for _, (_, counts, _, _) in levels for kind in counts} - set(ROW_ORDER))
    cell_kinds = [kind for kind in ROW_ORDER if kind not in ("taps and end caps", "fill")]
    rows = []

    def add_row(label, values):
        if any(values):
            rows.append([label] + [number(value) for value in values])

    for kind in cell_kinds:
        add_row(kind, [result[1][kind] for _, result in levels])
    add_row("cells", [sum(result[1][kind] for kind in cell_kinds) for _, result in levels])
    for kind in ["taps and end caps"] + macros:
        add_row(kind, [result[1][kind] for _, result in levels])
    add_row("placed instances", [sum(value for kind, value in result[1].items() if kind != "fill")
                                 for _, result in levels])
    add_row("fill", [result[1]["fill"] for _, result in levels])
    add_row("cells in the synthesized netlist", [result[0] for _, result in levels])
    print(table(["Kind"] + names, rows))

    # Hold and repair buffers by the signal that carries them
    for name, (_, _, carried, signals) in levels:
        if name not in arguments.signals:
            continue
        interfaces = [group for group, _ in PARTITION_PINS + PORTS] + ["memory pins"]
        units = sorted((group for group in carried if group.startswith("within ")),
                       key=lambda group: -sum(carried[group].values()))
        order = [group for group in interfaces + units + ["between units", "unnamed logic"] if group in carried]
        rows = []
        total = collections.Counter()
        for group in order:
            row = [group]
            for kind in ("repair buffers", "hold buffers"):
                row += [number(carried[group][kind]), number(len(signals[group][kind]))]
                total[kind] += carried[group][kind]
                total[kind + " nets"] += len(signals[group][kind])
            rows.append(row)
        rows.append(["all", number(total["repair buffers"]), number(total["repair buffers nets"]),
                     number(total["hold buffers"]), number(total["hold buffers nets"])])
        print()
        print(table([f"{name} signal", "repair buffers", "on nets", "hold buffers", "on nets"], rows))


if __name__ == "__main__":
    sys.exit(main())
