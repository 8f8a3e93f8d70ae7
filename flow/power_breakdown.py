#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py
# Sign-off power of one level by group and unit
# ------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sign-off's figure and the sum of the rows may differ by this much (mW)
TOLERANCE_MW = 0.001

# Units by instance name, in table order. Cells named by synthesis or by
# repair (TRACED) take the unit of the cells that they serve.
PARTITION_UNITS = [
    ("input registers", r"(input_data|input_valid|reset|live|g_stamp)[\[.$]"),
    ("lane classifier", r"u_lane_classifier\."),
    ("frame tracker", r"u_frame_tracker\."),
    ("boundary encoder", r"u_boundary_encoder\."),
    ("gap measure", r"u_gap_measure\."),
    ("train tracker", r"u_train_tracker\."),
    ("record former", r"u_record_former\."),
    ("record ring", r"u_record_ring\."),
    ("gap histogram", r"u_gap_histogram\."),
    ("port counters", r"u_port_counters\."),
    ("port registers", r"u_port_registers\."),
    ("spares", r"spare_"),
    ("clock tree", r"(clkbuf_|clock_)"),
]
TOP_UNITS = [
    ("timebase", r"u_timebase\."),
    ("collector", r"u_record_collector\."),
    ("relay stations", r"gen_link\["),
    ("register port", r"u_reg_port\."),
    ("fabric", r"u_reg_fabric\."),
    ("reset synchronizers", r"(u_core_reset_sync\.|u_reg_reset_sync\.|u_core_ready_sync\.|core_reset(_dist)?\$)"),
    ("PCS port buffers", r"port_buffer_pcs"),
    ("spares", r"spare_"),
    ("clock tree", r"(clkbuf_|clock_tree_|clock_tap_|clock_trunk_)"),
]
TRACED = re.compile(r"(_\d+_|(rebuffer|hold|remap|load_slew|max_length|wire|split|max_cap|fanout)\d+"
                    r"|port_buffer_\d+|scan_out_buffer_\d+)$")
SHARED = "shared by several units"
UNTRACED = "not traced to a unit"
PARTITION_WIRING = "between partitions and ports"

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER_OR_INVERTER = re.compile(r"(BUF|INV|CKINV|HB\d)")


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ==================================================================
# Sign-off files
# ==================================================================

def read_report(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{folder}/report.json: {error}")
    for key in ("name", "top", "figures"):
        if key not in report:
            fail(f"{folder}/report.json has no {key}")
    if not isinstance(report["figures"].get("power_mw"), (int, float)):
        fail(f"{folder}/report.json has no power_mw figure")
    return report


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(need(path)) as handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            fail(f"{path}: header is not {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in instances:
                fail(f"{path}:{number}: {fields[0]} twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # The block that applies the rates follows the last rate.
            if line.startswith("foreach {objects setter}"):
                return activity
            match = setting.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read {line!r}")
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line!r}")
    fail(f"{path}: ends before the block that applies the rates")


def read_groups(path):
    groups = collections.defaultdict(set)
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("[WARNING"):
                continue
            if words[0] == "GROUP" and len(words) == 3:
                groups[words[1]].add(words[2])
            elif words[0] == "CLOCK" and len(words) == 4:
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    if not finished:
        fail(f"{path}: the clock and register listing did not finish")
    return groups


def liberty_paths(path, folder):
    """Liberty views of the power run, those of its own folder moved to this one."""
    here = paths = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("set ::so::here "):
                here = os.path.dirname(line.split('"')[1])
            elif line.startswith("set ::so::libs [list "):
                paths = re.findall(r'"([^"]+)"', line)
    if not here or not paths:
        fail(f"{path}: no folder or no Liberty list")
    return [os.path.join(folder, os.path.relpath(path, here)) if path.startswith(here + "/") else path
            for path in paths]


# ==================================================================
# Liberty
# ==================================================================

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def pin_directions(text, directions):
    current_cell = current_pin = None
    pattern = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for match in pattern.finditer(text):
        kind, name, direction = match.groups()
        if kind == "cell":
            current_cell, current_pin = name, None
        elif kind == "pg_pin":
            directions[current_cell][name] = "supply"
            current_pin = None
        elif kind:
            current_pin = name
        elif current_cell and current_pin:
            directions[current_cell][current_pin] = direction


def liberty_tree(text, path):
    """Groups as (kind, name, attributes, children), attributes as lists of values."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*(\{|;)?|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\}))')
    root = ("file", "", collections.defaultdict(list), [])
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = token.match(text, position)
        if not match:
            fail(f"{path}: cannot read {text[position:position + 60].strip()!r}")
        position = match.end()
        kind, arguments, opener, attribute, value, closer = match.groups()
        if closer:
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif kind and opener == "{":
            group = (kind, arguments.strip().strip('"'), collections.defaultdict(list), [])
            stack[-1][3].append(group)
            stack.append(group)
        elif kind:
            stack[-1][2][kind].append(arguments.strip())
        else:
            stack[-1][2][attribute].append(value.strip('"'))
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def energy_unit(library, path):
    """Joules of one energy unit of the library (capacitance times voltage squared)."""
    capacitance = library[2].get("capacitive_load_unit")
    voltage = library[2].get("voltage_unit")
    if not capacitance or not voltage:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    scale, unit = [word.strip().strip('"').lower() for word in capacitance[0].split(",")]
    farads = float(scale) * {"pf": 1e-12, "ff": 1e-15}.get(unit, 0)
    match = re.fullmatch(r"(\d*\.?\d*)\s*(m?v)", voltage[0].strip().lower())
    if not farads or not match:
        fail(f"{path}: cannot read the units {capacitance[0]} and {voltage[0]}")
    volts = float(match.group(1) or 1) * (1e-3 if match.group(2) == "mv" else 1)
    return farads * volts * volts


def table_values(group, kind, path):
    values = []
    for table in children(group, kind):
        for text in table[2].get("values", []):
            values += [float(word) for word in re.findall(r"[-+0-9.eE]+", text)]
    if not values:
        fail(f"{path}: no {kind} values")
    return values


def read_macros(path):
    """Cell name to (is a memory, {clock pin: joules per transition}) of one macro view."""
    text = liberty_text(path)
    macros = {}
    for library in children(liberty_tree(text, path), "library"):
        unit = energy_unit(library, path)
        for cell in children(library, "cell"):
            memory = bool(children(cell, "memory"))
            clocks = {}
            for pin in children(cell, "pin"):
                if not memory or pin[2].get("clock", ["false"])[0] != "true":
                    continue
                energies = []
                for power in children(pin, "internal_power"):
                    rise = table_values(power, "rise_power", path)
                    fall = table_values(power, "fall_power", path)
                    # A table that varies with slew would need the pin's slew,
                    # which the sign-off folder does not keep.
                    if len(set(rise)) != 1 or len(set(fall)) != 1:
                        fail(f"{path}: energy of {cell[1]}/{pin[1]} varies with slew")
                    energies.append((rise[0] + fall[0]) / 2 * unit)
                if len(energies) != 1:
                    fail(f"{path}: {cell[1]}/{pin[1]} has {len(energies)} internal power tables, not one")
                clocks[pin[1]] = energies[0]
            macros[cell[1]] = (memory, clocks)
    if not macros:
        fail(f"{path}: no cell")
    return macros


# ==================================================================
# Netlist
# ==================================================================

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instance to (cell, {pin: [nets]}), without the supply pins."""
    with open(need(path)) as handle:
        text = handle.read()
    instances = {}
    supplies = set()
    aliases = {}
    statements = text.split(";")
    if "endmodule" not in statements[-1]:
        fail(f"{path}: ends without endmodule")
    instance = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    modules = 0
    for statement in statements[:-1]:
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        # The only inout ports of the netlist with supplies are the supplies.
        if words[0] == "inout":
            supplies.update(plain(word) for word in " ".join(words[1:]).split(","))
            continue
        if words[0] in ("input", "output", "wire"):
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*", statement)
            if not match:
                fail(f"{path}: cannot read {statement.strip()[:80]!r}")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: cannot read {statement.strip()[:80]!r}")
        pins = {}
        for pin, expression in connection.findall(match.group(3)):
            nets = [plain(net) for net in expression.strip().strip("{}").split(",") if net.strip()]
            pins[pin] = [net for net in nets if not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", net)]
        instances[plain(match.group(2))] = (match.group(1), pins)
    for cell, pins in instances.values():
        for pin in [pin for pin, nets in pins.items() if nets and set(nets) <= supplies]:
            del pins[pin]
    if modules != 1:
        fail(f"{path}: {modules} modules, not one flat module")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for cell, pins in instances.values():
            for pin, nets in pins.items():
                pins[pin] = [resolve(net) for net in nets]
    return instances


# ==================================================================
# Units
# ==================================================================

def trace_units(netlist, directions, named, partitions):
    """Unit of every traced cell: the units of the named cells that it feeds,
    else of those that feed it."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                fail(f"no direction of {cell}/{pin} in the Liberty views")
            for net in nets:
                if direction == "output":
                    drivers[net].append(name)
                elif direction in ("input", "inout"):
                    loads[net].append(name)

    def neighbours(name, forward):
        cell, pins = netlist[name]
        found = []
        for pin, nets in pins.items():
            direction = directions[cell][pin]
            if forward and direction == "output":
                found += [load for net in nets for load in loads[net]]
            elif not forward and direction in ("input", "inout"):
                found += [driver for net in nets for driver in drivers[net]]
        return found

    def reach(start, forward):
        units = set()
        seen = {start}
        stack = [start]
        while stack:
            for other in neighbours(stack.pop(), forward):
                if other in seen:
                    continue
                seen.add(other)
                if other in partitions:
                    units.add(PARTITION_WIRING)
                elif other in named:
                    units.add(named[other])
                else:
                    stack.append(other)
        return units

    traced = {}
    for name in netlist:
        if name in named or name in partitions:
            continue
        forward = reach(name, True)
        units = forward - {PARTITION_WIRING}
        if not units:
            backward = reach(name, False)
            units = backward - {PARTITION_WIRING} or (forward | backward) & {PARTITION_WIRING}
        traced[name] = next(iter(units)) if len(units) == 1 else (SHARED if units else UNTRACED)
    return traced


# ==================================================================
# Breakdown of one level
# ==================================================================

class Power:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.locked = 0.0
        self.has_locked = False

    def add(self, internal=0.0, switching=0.0, leakage=0.0, cells=1):
        self.cells += cells
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    def lock(self, value):
        self.locked += value
        self.has_locked = True

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.locked


def locked_power(root, config):
    """Locked macro power in mW by cell, from the level's configuration and its includes."""
    found = {}
    pending = [config]
    while pending:
        path = os.path.join(root, pending.pop())
        with open(need(path), "rb") as handle:
            try:
                settings = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{path}: {error}")
        include = settings.get("include", [])
        pending += [include] if isinstance(include, str) else include
        found.update(settings.get("power", {}).get("macro_mw", {}))
    return found


def breakdown(folder, root, config=None, partition_folder=None):
    report = read_report(folder)
    name = report["name"]
    power_folder = os.path.join(folder, "power")
    instances = read_instances(os.path.join(power_folder, "instances.tsv"))
    groups = read_groups(os.path.join(power_folder, "clocks.log"))
    for group in ("clock", "sequential"):
        for instance in groups[group]:
            if instance not in instances:
                fail(f"{instance} of the {group} listing has no power row")

    # Liberty views
    directions = collections.defaultdict(dict)
    macros = {}
    for path in liberty_paths(os.path.join(power_folder, "power.tcl"), folder):
        text = liberty_text(path)
        pin_directions(text, directions)
        if os.path.dirname(os.path.abspath(path)) == os.path.abspath(power_folder):
            macros.update(read_macros(path))

    # Partitions, which sign-off counts with their own runs
    partition_cells = {}
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            partition_cells[match.group(1)] = match.group(2)
    partitions = {instance for instance, (cell, *_) in instances.items() if cell in partition_cells}
    partition = None
    if partition_cells:
        if len(partition_cells) != 1:
            fail(f"{name}: partitions of more than one kind")
        cell, noted = next(iter(partition_cells.items()))
        if partition_folder is None:
            partition_folder = os.path.join(os.path.dirname(os.path.normpath(folder)),
                                            cell + name[len(report["top"]):])
        partition = breakdown(partition_folder, root)
        decimals = len(noted.split(".")[1]) if "." in noted else 0
        if abs(partition["figure"] - float(noted)) > 0.5 * 10 ** -decimals + 1e-9:
            fail(f"{partition_folder} gives {partition['figure']:.4f} mW, but {name} counted "
                 f"its {cell} with {noted} mW")

    # Netlist and units
    netlist = read_netlist(os.path.join(folder, "layout", "final.pg.v"))
    missing = [instance for instance in netlist if instance not in instances]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, {missing[0]} first")
    unit_rules = [(unit, re.compile(pattern)) for unit, pattern in (TOP_UNITS if partitions else PARTITION_UNITS)]
    named = {}
    unnamed = []
    for instance, (cell, *_) in instances.items():
        if instance in partitions or PHYSICAL.match(cell):
            continue
        unit = next((unit for unit, pattern in unit_rules if pattern.match(instance)), None)
        if unit:
            named[instance] = unit
        elif TRACED.match(instance):
            if instance not in netlist:
                fail(f"{instance} is not in the netlist")
        else:
            unnamed.append(instance)
    # A name that no rule knows keeps a row of its own.
    for instance in unnamed:
        named[instance] = re.split(r"[.\[$]", instance)[0] + " (no unit rule)"
    traced = trace_units(netlist, directions, named, partitions)

    # Memory clock pins
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    locked = locked_power(root, config or os.path.join("signoff", name + ".toml"))
    memories = [(instance, values) for instance, values in instances.items()
                if values[0] in macros and macros[values[0]][0]]
    memory_names = {instance for instance, _ in memories}
    pin_rows = []
    notes = []
    by_group = collections.OrderedDict()
    for instance, (cell, internal, switching, leakage) in sorted(memories):
        leaf = f"{named.get(instance, '')} {instance.split('.')[-1]}".strip()
        clock_total = 0.0
        for pin, energy in sorted(macros[cell][1].items()):
            key = f"{instance}.{pin}"
            source = "pin activity"
            if key not in activity:
                nets = netlist.get(instance, (None, {}))[1].get(pin, [])
                if len(nets) != 1:
                    fail(f"no toggle rate for {key} and no single net on it")
                driver = [f"{other}.{other_pin}" for other, (other_cell, pins) in netlist.items()
                          for other_pin, other_nets in pins.items()
                          if nets[0] in other_nets and directions[other_cell].get(other_pin) == "output"]
                key = driver[0] if len(driver) == 1 else nets[0]
                if key not in activity:
                    fail(f"no toggle rate for {instance}.{pin} or its net {nets[0]}")
                source = f"net {nets[0]}, from {key}"
                notes.append(f"The toggle rate of {leaf} pin {pin} is not in the activity, so the rate of "
                             f"its net ({key}) stands for it.")
            rate = activity[key]
            pin_power = rate * energy * 1e3
            clock_total += pin_power
            row = Power()
            row.add(internal=pin_power, cells=0)
            by_group[f"{leaf}, pin {pin}"] = row
            pin_rows.append((leaf, cell, pin, rate, energy, pin_power, source))
        rest = internal - clock_total
        if rest < -1e-5 * clock_total - 1e-9:
            fail(f"{instance}: its clock pins draw {clock_total:.6f} mW, more than its internal "
                 f"power of {internal:.6f} mW")
        row = Power()
        row.add(internal=rest, switching=switching, leakage=leakage)
        if cell in locked:
            row.lock(locked[cell])
        else:
            notes.append(f"No locked power is stated for {cell}.")
        by_group[f"{leaf}, rest"] = row

    # Cell groups
    for group in ("clock tree", "clock gates", "registers", "combinational logic", "spare cells",
                  "fill and taps"):
        by_group[group] = Power()
    odd_clock_cells = set()
    for instance, (cell, internal, switching, leakage) in instances.items():
        if instance in partitions or instance in memory_names:
            continue
        if cell in macros:
            fail(f"{instance} is a macro ({cell}) that is neither a memory nor a counted partition")
        if PHYSICAL.match(cell):
            group = "fill and taps"
        elif instance.startswith("spare_"):
            group = "spare cells"
        elif CLOCK_GATE.match(cell):
            group = "clock gates"
        elif instance in groups["clock"]:
            group = "clock tree"
            if not BUFFER_OR_INVERTER.match(cell):
                odd_clock_cells.add(cell)
        elif instance in groups["sequential"]:
            group = "registers"
        else:
            group = "combinational logic"
        by_group[group].add(internal, switching, leakage)
    if odd_clock_cells:
        notes.append(f"The clock tree also holds {', '.join(sorted(odd_clock_cells))}.")

    # Units
    unit_order = [unit for unit, _ in (TOP_UNITS if partitions else PARTITION_UNITS)]
    by_unit = collections.OrderedDict((unit, Power()) for unit in unit_order)
    for instance, (cell, internal, switching, leakage) in instances.items():
        if instance in partitions:
            continue
        if PHYSICAL.match(cell):
            unit = "fill and taps"
        else:
            unit = named.get(instance) or traced.get(instance)
            if unit is None:
                fail(f"{instance} has no unit")
        by_unit.setdefault(unit, Power()).add(internal, switching, leakage)
        if instance in memory_names and cell in locked:
            by_unit[unit].lock(locked[cell])

    # Partitions, as their own figure
    if partition:
        count = len(partitions)
        row = Power()
        figures = partition["report"]["figures"]
        parts = [figures.get(key) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
        if all(isinstance(part, (int, float)) for part in parts):
            row.add(*(count * part for part in parts), cells=count)
            row.lock(count * (partition["figure"] - sum(parts)))
        else:
            row.add(internal=count * partition["figure"], cells=count)
            notes.append("The partitions' report does not split its power, so their row holds it "
                         "as internal power.")
        label = f"partitions ({count} x {partition['figure']:.4f})"
        by_group[label] = row
        by_unit[label] = row

    # Totals
    figure = report["figures"]["power_mw"]
    for table_name, rows in (("group", by_group), ("unit", by_unit)):
        total = sum(row.total for row in rows.values())
        if abs(total - figure) > TOLERANCE_MW:
            fail(f"{name}: the {table_name} rows add up to {total:.4f} mW, sign-off gives {figure:.4f} mW")
    cells = sum(row.cells for row in by_unit.values())
    if cells != len(instances):
        fail(f"{name}: {cells} of {len(instances)} instances in the unit rows")

    return {"name": name, "folder": folder, "report": report, "figure": figure, "by_group": by_group,
            "by_unit": by_unit, "pins": pin_rows, "notes": notes, "partition": partition,
            "partition_folder": partition_folder, "partition_count": len(partitions)}


# ==================================================================
# Tables
# ==================================================================

NUMBER = re.compile(r"[-+]?[\d,.]+(e[-+]\d+)?%?")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(cell).rjust(width) if NUMBER.fullmatch(str(cell)) else str(cell).ljust(width)
                  for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value, shown=True):
    return f"{value:.4f}" if shown else ""


def power_rows(rows, figure, keep):
    lines = []
    for label, row in rows.items():
        if not keep(label, row):
            continue
        lines.append([label, f"{row.cells:,}" if row.cells else "", milliwatts(row.internal),
                      milliwatts(row.switching, row.cells), milliwatts(row.leakage, row.cells),
                      milliwatts(row.locked, row.has_locked), milliwatts(row.total),
                      f"{100 * row.total / figure:.1f}%"])
    total = sum(row.total for row in rows.values())
    lines.append(["total", f"{sum(row.cells for row in rows.values()):,}",
                  milliwatts(sum(row.internal for row in rows.values())),
                  milliwatts(sum(row.switching for row in rows.values())),
                  milliwatts(sum(row.leakage for row in rows.values())),
                  milliwatts(sum(row.locked for row in rows.values())), milliwatts(total),
                  f"{100 * total / figure:.1f}%"])
    lines.append(["sign-off power_mw", "", "", "", "", "", milliwatts(figure), ""])
    lines.append(["difference", "", "", "", "", "", f"{total - figure:+.4f}".replace("-0.0000", "+0.0000"), ""])
    return lines


HEADER = ["Group", "Cells", "Internal", "Switching", "Leakage", "Locked", "Total", "Share"]


def physical_note(rows):
    row = rows.get("fill and taps")
    if row and row.cells and row.total == 0:
        return (f"The {row.cells:,} fill, tap and end cap cells draw no power in the sign-off table, "
                f"so they have no row.")
    return None


def keep_row(label, row):
    return not (label == "fill and taps" and row.total == 0) and (row.cells or row.total)


def print_level(level):
    name = level["name"]
    figure = level["figure"]
    report = level["report"]
    title = f"Power of {name} by group and by unit"
    print("#" * len(title))
    print(title)
    print("#" * len(title))
    print()
    run = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (.+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = f" ({match.group(1)})"
    print(f"Sign-off of {name} in ``{level['folder']}`` gives power_mw = {figure:.4f} mW{run}.")
    print("Every value is in mW, and the share is that of the sign-off figure.")
    print()

    heading = "1. By group"
    print(heading)
    print("=" * len(heading))
    print()
    print("Each memory has a row for each clock pin, from the pin's toggle rate and its Liberty")
    print("energy, and a row for the rest: its other pins, outputs, leakage and locked power.")
    print()
    print(table(HEADER, power_rows(level["by_group"], figure, keep_row)))
    print()
    if level["by_group"]["spare cells"].cells:
        print("Spare flops are counted with the spare cells, not with the registers.")
    figures = report["figures"]
    own = [(label, figures.get(key)) for label, key in (
        ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"))]
    own = [f"{label} {value:.4f}" for label, value in own if isinstance(value, (int, float))]
    if own:
        print(f"Sign-off's own groups are {', '.join(own)} mW.")
    note = physical_note(level["by_group"])
    if note:
        print(note)
    for note in level["notes"]:
        print(note)
    print()

    if level["pins"]:
        print("The following table gives the memory clock pins.")
        print()
        rows = [[f"{leaf} ({cell})", pin, f"{rate:.5g}", f"{energy * 1e12:.4g}", milliwatts(power), source]
                for leaf, cell, pin, rate, energy, power, source in level["pins"]]
        print(table(["Memory", "Pin", "Toggles/s", "pJ", "mW", "Rate from"], rows))
        print()

    partition = level["partition"]
    if partition and partition["pins"]:
        count = level["partition_count"]
        print(f"The memory clock pins within the partitions, from ``{level['partition_folder']}``:")
        print()
        rows = []
        for leaf, cell, pin, _, _, power, _ in partition["pins"]:
            rows.append([f"{leaf} ({cell})", pin, milliwatts(power), milliwatts(count * power),
                         f"{100 * count * power / figure:.1f}%"])
        print(table(["Memory", "Pin", "Partition", f"{count} partitions", "Share"], rows))
        print()

    heading = "2. By unit"
    print(heading)
    print("=" * len(heading))
    print()
    print("Cells without a unit in their name are given the unit of the registers, gates and")
    print("memories that they feed, or else of those that feed them.")
    print()
    header = ["Unit"] + HEADER[1:]
    print(table(header, power_rows(level["by_unit"], figure, keep_row)))
    note = physical_note(level["by_unit"])
    if note:
        print()
        print(note)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by group and unit")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--partition", help="sign-off folder of the partition, for a top")
    parser.add_argument("--config", help="sign-off configuration, default signoff/NAME.toml")
    parser.add_argument("--root", default=ROOT, help="repository root")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.signoff):
        fail(f"no folder {arguments.signoff}")
    level = breakdown(arguments.signoff, arguments.root, arguments.config, arguments.partition)
    print_level(level)


if __name__ == "__main__":
    sys.exit(main())
