#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ------------------------------------------------------------------
"""Holds a placed DEF and the level's flow settings to the floorplan and
scan targets of the specification, section 7. Exits 1 on any miss and
prints one line per check."""

import argparse
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
PARTITION_LEVELS = ("gap_port", "gap_port_split")
MEMORY_COUNT = {"gap_port": 2, "gap_port_split": 3, "steatite_gap": 0}


# ==================================================================
# Readers
# ==================================================================

def read_settings(path, settings=None):
    """Assignments of a make include, with the files it includes read in place."""
    settings = {} if settings is None else settings
    pattern = re.compile(r"^\s*([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^include\s+(\S+\.mk)\s*$", line)
            if included:
                read_settings(included.group(1), settings)
                continue
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        master = words[2]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
        design["components"][name] = (master, location)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        if match and not special:
            design["pins"][name] = (layer.group(1) if layer else None, int(match.group(1)), int(match.group(2)))
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in connections]


# ==================================================================
# Checks
# ==================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_outline(report, design, settings, sizes, dbu):
    die = [value / dbu for value in design["die"]]
    margin = float(settings.get("CORE_MARGIN", "0"))
    core_x0, core_y0 = die[0] + margin, die[1] + margin
    core_x1, core_y1 = die[2] - margin, die[3] - margin
    width = core_x1 - core_x0
    height = core_y1 - core_y0
    report.check("outline/ratio", 1.2 <= width / height <= 2.1,
                 f"core {width:.2f} x {height:.2f} um, ratio {width / height:.2f} (1.2 to 2.1)")
    cell_area = 0.0
    macro_area = 0.0
    missing = 0
    for master, location in design["components"].values():
        if master not in sizes:
            missing += 1
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            cell_area += area
    report.check("outline/cells_known", missing == 0, f"{missing} instances of unknown size")
    utilization = (cell_area + macro_area) / (width * height)
    target = float(settings.get("CORE_UTILIZATION", "0"))
    report.check("outline/utilization_set", abs(target - 0.46) < 1e-6, f"CORE_UTILIZATION {target}")
    report.check("outline/utilization", 0.40 <= utilization <= 0.60,
                 f"placed {100 * utilization:.1f}% of the core (set 46%, placed 40 to 60%)")
    return (core_x0, core_y0, core_x1, core_y1)


def check_macros(report, design, sizes, core, dbu, level):
    die = [value / dbu for value in design["die"]]
    macros = {name: value for name, value in design["components"].items() if value[0].startswith("fake")}
    expected = MEMORY_COUNT[level]
    report.check("macros/count", len(macros) == expected, f"{len(macros)} memories ({expected})")
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    for name, (master, location) in sorted(macros.items()):
        if location is None:
            report.check(f"macros/{master}", False, "not placed")
            continue
        x, y, orientation = location[0] / dbu, location[1] / dbu, location[2]
        width, height = sizes[master]
        report.check(f"macros/{master}/orient", orientation in LEGAL_ORIENTATIONS,
                     f"{orientation} (R0, R180, MX or MY only)")
        inside = x >= die[0] and y >= die[1] and x + width <= die[2] and y + height <= die[3]
        report.check(f"macros/{master}/inside", inside, f"at ({x:.2f}, {y:.2f})")
        top_half = y + height / 2 >= centre_y - 1.0
        if master.startswith("fakeram"):
            report.check(f"macros/{name}/corner", x + width / 2 > centre_x and top_half, "north-east")
        else:
            report.check(f"macros/{master}/corner", x + width / 2 < centre_x and top_half, "north-west")
    return macros


def check_keepouts(report, design, sizes, macros, halo, dbu):
    intruders = []
    boxes = []
    for name, (master, location) in macros.items():
        width, height = sizes[master]
        x, y = location[0] / dbu, location[1] / dbu
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    for name, (master, location) in design["components"].items():
        if master.startswith("fake") or location is None or master not in sizes:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y = location[0] / dbu, location[1] / dbu
        width, height = sizes[master]
        for box in boxes:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                intruders.append(name)
    report.check("keepouts/halo", not intruders,
                 f"{len(intruders)} cells within {halo} um of a memory" + (f", e.g. {intruders[0]}" if intruders else ""))


def check_pins(report, design, settings, dbu, level):
    die = [value / dbu for value in design["die"]]
    south_patterns = settings.get("SOUTH_PORTS", "").split()
    max_layer = settings.get("MAX_ROUTING_LAYER", "")
    wrong_side = []
    wrong_layer = []
    south = []
    for name, (layer, x, y) in design["pins"].items():
        x, y = x / dbu, y / dbu
        is_south = any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name) + "*" if pattern.endswith("*") else name)
                       for pattern in south_patterns)
        edge = "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "side"
        if level in PARTITION_LEVELS:
            expected = "south" if is_south else "north"
            if edge != expected:
                wrong_side.append(f"{name} {edge}")
        if is_south and name.startswith("pcs_data"):
            south.append((bus_index(name), x))
        if layer and max_layer and int(layer[1:]) > int(max_layer[1:]):
            wrong_layer.append(name)
    report.check("pins/sides", not wrong_side,
                 f"{len(wrong_side)} pins off their edge" + (f", e.g. {wrong_side[0]}" if wrong_side else ""))
    report.check("pins/layers", not wrong_layer, f"{len(wrong_layer)} pins above {max_layer}")
    south.sort()
    ordered = all(south[i][1] < south[i + 1][1] for i in range(len(south) - 1))
    if level in PARTITION_LEVELS:
        report.check("pins/pcs_order", len(south) == 396 and ordered, f"{len(south)} pcs_data pins, west to east")
        clock = design["pins"].get(settings.get("CLOCK_PORT", "clk"))
        centre = (die[0] + die[2]) / 2
        report.check("pins/clock", clock is not None and abs(clock[1] / dbu - centre) < 10.0,
                     "clock pin within 10 um of the north edge's centre")


def check_layers(report, settings, level):
    expected = {"gap_port": "M6", "gap_port_split": "M6", "steatite_gap": "M7"}[level]
    report.check("layers/signal", settings.get("MAX_ROUTING_LAYER") == expected,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} ({expected})")


def follow_scan_net(net, loads, by_pin, components, out_port):
    """Next scan flop or the scan output, through buffers and inverters."""
    frontier = [net]
    for _ in range(16):
        following = []
        flops = []
        for current in frontier:
            connections = loads.get(current, [])
            if ("PIN", out_port) in connections:
                return "end"
            flops += [instance for instance, pin in connections if pin == "SI"]
        if len(flops) == 1:
            return flops[0]
        if flops:
            return None
        for current in frontier:
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                if pin == "A" and ("BUF" in master or "INV" in master or master.startswith("HB")):
                    output = by_pin.get((instance, "Y"))
                    if output:
                        following.append(output)
        frontier = following
    return None


def check_chains(report, design, settings):
    scan_in = settings.get("SCAN_IN_PORT", "scan_in")
    scan_out = settings.get("SCAN_OUT_PORT", "scan_out")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    components = design["components"]
    by_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    loads = {net: connections for net, connections in design["nets"].items()}
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    plain_flops = sorted(name for name, (master, _) in components.items()
                         if master.startswith(("DFFH", "DFFL")) and not master.startswith("DFFASR"))
    report.check("scan/plain_flops", not plain_flops,
                 f"{len(plain_flops)} flops without scan" + (f", e.g. {plain_flops[0]}" if plain_flops else ""))
    seen = set()
    lengths = []
    for index in range(chains):
        net = by_pin.get(("PIN", f"{scan_in}[{index}]"))
        length = 0
        ended = False
        while net is not None and length <= len(scan_flops):
            found = follow_scan_net(net, loads, by_pin, components, f"{scan_out}[{index}]")
            if found == "end":
                ended = True
                break
            if found is None or found in seen:
                break
            seen.add(found)
            length += 1
            net = by_pin.get((found, "QN"))
        lengths.append(length)
        report.check(f"scan/chain{index}", ended and length > 0,
                     f"{length} flops, {'ends' if ended else 'does not end'} at {scan_out}[{index}]")
    report.check("scan/coverage", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on chains")
    if lengths and min(lengths) > 0:
        report.check("scan/balance", max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                     f"lengths {min(lengths)} to {max(lengths)}")


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", choices=["gap_port", "gap_port_split", "steatite_gap"], default="gap_port")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
        lefs += [os.path.join(PLATFORM, "lef", name)
                 for name in ("fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef")]
        sizes = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  input                    {error}")
        return 1
    dbu = design.get("dbu", 1000)
    if "die" not in design or not design["rows"] or not design["components"]:
        print("FAIL  input                    DEF without die, rows or components")
        return 1

    core = check_outline(report, design, settings, sizes, dbu)
    macros = check_macros(report, design, sizes, core, dbu, arguments.level)
    check_keepouts(report, design, sizes, macros, float(settings.get("MACRO_HALO", "0")), dbu)
    check_pins(report, design, settings, dbu, arguments.level)
    check_layers(report, settings, arguments.level)
    check_chains(report, design, settings)

    print(f"{'FLOORPLAN PASS' if report.failures == 0 else 'FLOORPLAN FAIL'} ({report.failures} failed)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
