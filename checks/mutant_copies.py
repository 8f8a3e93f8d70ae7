#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_copies.py
# Mutated RTL copies and levels for equivalence runs
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = "tests/cases/mutants/equivalent"

with open(os.path.join(ROOT, "designs", "gap_port.json")) as description:
    PARTITION_FILES = json.load(description)["files"]
with open(os.path.join(ROOT, "design.json")) as description:
    TOP_FILES = json.load(description)["files"]

PARTITION_MACROS = ["fakeram_256x128", "fakeregfile_64x64"]

# Memories that a level with models builds from its simulation model. The
# ring (32768 bits) stays a box, since synthesis builds no memory that
# large from registers.
MODELS = ["fakeregfile_64x64"]

# Resets as asserted level, clock and least length in cycles, from the
# specification, section 7.3. A unit's core reset is the partition's
# rst_n one register later, so it is as long.
CORE_RESET = {"reset": (1, "clk", 8)}
PARTITION_RESET = {"rst_n": (0, "clk", 8)}
REGISTER_RESET = {"reg_reset_n": (0, "reg_clk", 4)}
TOP_RESETS = {"rst_n": (0, "clk", 8), "reg_rst_n": (0, "reg_clk", 4)}

# ==================================================================
# Levels
# ==================================================================

# Each level names its top, its sources from the root of a tree, its
# clocks and resets, the inputs held (scan_en unless given), and the
# memories that stay boxes unless the level is asked for with models.
LEVELS = {
    "gap_histogram": {
        "files": ["rtl/clock_gate.sv", "rtl/bin_decoder.sv", "rtl/hist_sram.sv", "rtl/gap_histogram.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": ["fakeregfile_64x64"],
    },
    "port_registers": {
        "files": ["rtl/clock_gate.sv", "rtl/port_registers.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [],
    },
    "port_counters": {
        "files": ["rtl/clock_gate.sv", "rtl/port_counters.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [],
    },
    "lane_classifier": {
        "files": ["rtl/lane_classifier.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [], "constants": {},
    },
    "frame_tracker": {
        "files": ["rtl/frame_tracker.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [], "constants": {},
    },
    "boundary_encoder": {
        "files": ["rtl/boundary_encoder.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [], "constants": {},
    },
    "gap_measure": {
        "files": ["rtl/gap_measure.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [], "constants": {},
    },
    "train_tracker": {
        "files": ["rtl/train_tracker.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [], "constants": {},
    },
    "record_ring": {
        "files": ["rtl/clock_gate.sv", "rtl/ring_sram.sv", "rtl/record_ring.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": ["fakeram_256x128"],
    },
    "ring_link": {
        "files": ["rtl/clock_gate.sv", "rtl/ring_sram.sv", "rtl/record_ring.sv", "rtl/relay_station.sv",
                  f"{CASES}/ring_link.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": ["fakeram_256x128"],
    },
    "ring_stream": {
        "files": ["rtl/clock_gate.sv", "rtl/ring_sram.sv", "rtl/record_ring.sv", "rtl/relay_station.sv",
                  "rtl/record_collector.sv", f"{CASES}/ring_link.sv", f"{CASES}/ring_stream.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": ["fakeram_256x128"],
    },
    "reg_fabric": {
        "files": ["rtl/clock_gate.sv", "rtl/sync_cell.sv", "rtl/reg_fabric.sv"],
        "clocks": ["clk"], "resets": CORE_RESET, "macros": [],
    },
    "reg_port": {
        "files": ["rtl/clock_gate.sv", "rtl/sync_cell.sv", "rtl/reg_port.sv"],
        "clocks": ["reg_clk"], "resets": REGISTER_RESET, "macros": [],
    },
    "reg_port_requester": {
        "files": ["rtl/clock_gate.sv", "rtl/sync_cell.sv", "rtl/reg_port.sv", f"{CASES}/reg_port_requester.sv"],
        "clocks": ["reg_clk"], "resets": REGISTER_RESET, "macros": [],
    },
    "gap_front": {
        "files": [file for file in PARTITION_FILES
                  if file not in ("rtl/ring_sram.sv", "rtl/record_ring.sv", "rtl/port_counters.sv",
                                  "rtl/port_registers.sv", "rtl/gap_port.sv")] + [f"{CASES}/gap_front.sv"],
        "clocks": ["clk"], "resets": PARTITION_RESET, "macros": ["fakeregfile_64x64"],
    },
    "gap_port": {
        "files": PARTITION_FILES,
        "clocks": ["clk"], "resets": PARTITION_RESET, "macros": PARTITION_MACROS,
    },
    "steatite_gap": {
        "files": TOP_FILES,
        "clocks": ["clk", "reg_clk"], "resets": TOP_RESETS, "macros": PARTITION_MACROS,
        "constants": {"scan_en": 0, "test_mode": 0},
    },
}

# Proof kinds: the same outputs from the first cycle with registers in
# pairs, from any start, or from the reset
PROOF = re.compile(r"^(combinational|any|reset)$")


def read_case(path):
    fields = {}
    with open(path) as text:
        for line in text:
            if line.startswith("--- "):
                break
            match = re.match(r"^(Mutant|Found|Levels|Proof|Expect|Revision):\s*(.*\S)", line)
            if match:
                fields[match.group(1)] = match.group(2)
    return fields


def port_lines(path, top):
    with open(path) as text:
        source = text.read()
    start = source.index(f"module {top}")
    header = source[start:source.index("\n);", start)]
    ports = []
    for line in header.splitlines():
        match = re.match(r"^\s*(input|output)\s+(.*?)\s*(\w+)\s*,?\s*(//.*)?$", line)
        if match:
            ports.append((match.group(1), match.group(2), match.group(3)))
    return ports


# A wrapper whose resets, once requested, last their least length. Its
# outputs read 0 while a reset is asserted, so they are compared outside
# the resets alone. The specification, section 7.4, has no transfer on
# any port during a reset.
def held_wrapper(top, source, resets, out):
    name = f"{top}_held"
    unit_ports = port_lines(source, top)
    ports = []
    for direction, kind, port in unit_ports:
        ports.append((direction, kind, f"{port}_request" if port in resets else port))
    width = max(len(kind) for _, kind, _ in ports)
    lines = [
        "// " + "-" * 66,
        f"// {name}.sv",
        f"// {top} with every reset held its least length",
        "// " + "-" * 66,
        "",
        f"module {name} (",
    ]
    for index, (direction, kind, port) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction:<6} {kind:<{width}} {port}{comma}")
    lines += [");", ""]
    for port, (asserted, clock, cycles) in resets.items():
        request = f"{port}_request" if asserted else f"!{port}_request"
        lines += [
            f"  // {port} for {cycles} {clock} cycles or more",
            f"  logic [3:0] {port}_hold;",
            f"  logic       {port};",
            "",
            f"  always_ff @(posedge {clock}) begin",
            f"    if ({request}) begin",
            f"      {port}_hold <= 4'd{cycles - 1};",
            f"    end else if ({port}_hold != 4'd0) begin",
            f"      {port}_hold <= {port}_hold - 4'd1;",
            "    end",
            "  end",
            "",
        ]
        if asserted:
            lines.append(f"  assign {port} = {port}_request || ({port}_hold != 4'd0);")
        else:
            lines.append(f"  assign {port} = {port}_request && ({port}_hold == 4'd0);")
        lines.append("")
    asserted = [port if level else f"!{port}" for port, (level, _, _) in resets.items()]
    lines += ["  logic in_reset;", "", f"  assign in_reset = {' || '.join(asserted)};", ""]
    outputs = [(kind, port) for direction, kind, port in unit_ports if direction == "output"]
    lines += [f"  {kind:<{width}} {port}_unit;" for kind, port in outputs] + [""]
    lines += [f"  assign {port} = in_reset ? '0 : {port}_unit;" for kind, port in outputs] + [""]
    connections = [f".{port} ({port}_unit)" if direction == "output" else f".{port} ({port})"
                   for direction, kind, port in unit_ports]
    lines += [f"  {top} u_unit ("]
    lines += [f"    {connection}{',' if index < len(connections) - 1 else ''}"
              for index, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule", ""]
    path = os.path.join(out, "levels", f"{name}.sv")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as text:
        text.write("\n".join(lines))
    return name, path


# ==================================================================
# Chains of partition units
# ==================================================================

INSTANCE = re.compile(r"^  (\w+) (?:#\(.*?\) )?(u_\w+) \(\n(.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\),?$")


# A wrapper with the partition's instances of the units, wired as in the
# partition. Its inputs are what the chain reads and does not drive, its
# outputs what the chain drives and the rest of the partition reads. An
# input connected to an expression becomes an input of the port's name.
def chain_wrapper(units, out, golden=ROOT):
    with open(os.path.join(golden, "rtl", "gap_port.sv")) as text:
        partition = text.read()
    prologue = units[0] == "input"
    modules = units[1:] if prologue else units
    blocks = [match for match in INSTANCE.finditer(partition) if match.group(1) in modules]
    if sorted(match.group(1) for match in blocks) != sorted(modules):
        return None, None, None

    # what the rest of the partition reads
    rest = partition
    for match in blocks:
        rest = rest.replace(match.group(0), "")
    rest = "\n".join(line for line in rest.splitlines() if not re.match(r"^\s*logic\b", line))
    rest = re.sub(r"//.*|\.\w+", "", rest)

    kinds = {}
    driven = []
    read = []
    body = []

    # The unit "input" is the partition's reset and input registers and
    # its timebase alignment, from the partition's own text.
    if prologue:
        start = partition.index("  // The timebase pin lags")
        end = partition.index("  // ----------------------------------------------------------------\n  // Configuration")
        body += partition[start:end].replace("  assign scan_out = '0;\n\n", "").rstrip("\n").splitlines() + [""]
        kinds.update({port: kind for _, kind, port in port_lines(os.path.join(golden, "rtl", "gap_port.sv"), "gap_port")})
        read += ["clk", "rst_n", "pcs_data", "pcs_valid", "timebase"]
        driven += ["reset", "live", "input_valid", "input_data", "stamp_line"]

    for match in blocks:
        module = match.group(1)
        directions = {port: (direction, kind)
                      for direction, kind, port in port_lines(os.path.join(golden, "rtl", f"{module}.sv"), module)}
        lines = match.group(0)[:match.start(3) - match.start(0)].rstrip("\n").splitlines()
        for line in match.group(3).splitlines():
            connection = CONNECTION.match(line)
            port, signal = connection.group(1), connection.group(2).strip()
            if not re.fullmatch(r"\w+", signal):
                if prologue:
                    lines.append(line)
                    continue
                line = line.replace(connection.group(2), port)
                signal = port
            direction, kind = directions[port]
            kinds.setdefault(signal, kind)
            (driven if direction == "output" else read).append(signal)
            lines.append(line)
        lines.append("  );")
        body += lines + [""]

    inputs = [signal for signal in dict.fromkeys(read) if signal not in driven]
    own = ["reset", "live", "input_valid", "input_data", "stamp_line"] if prologue else []
    outputs = [signal for signal in dict.fromkeys(driven)
               if signal not in own and re.search(rf"\b{signal}\b", rest)]
    internal = [signal for signal in dict.fromkeys(driven) if signal not in outputs + own]

    name = "chain_" + "_".join(units)
    ports = [("input", kinds[signal], signal) for signal in inputs] + \
            [("output", kinds[signal], signal) for signal in outputs]
    width = max(len(kind) for _, kind, _ in ports)
    lines = [
        "// " + "-" * 66,
        f"// {name}.sv",
        "// Partition units wired as in gap_port",
        "// " + "-" * 66,
        "",
        f"module {name} (",
    ]
    for index, (direction, kind, signal) in enumerate(ports):
        lines.append(f"  {direction:<6} {kind:<{width}} {signal}{',' if index < len(ports) - 1 else ''}")
    lines += [");", "", "  localparam int BINS = 64;", ""]
    lines += [f"  {kinds[signal]:<{width}} {signal};" for signal in internal] + [""]
    lines += body + ["endmodule", ""]
    path = os.path.join(out, "levels", f"{name}.sv")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as text:
        text.write("\n".join(lines))
    return name, path, inputs


def level_entry(spec, copy, proof, out, golden=ROOT):
    name, _, option = spec.partition("+")
    if "-" in name:
        return chain_entry(name.split("-"), copy, proof, out, golden)
    if name not in LEVELS or option not in ("", "models"):
        return None
    level = LEVELS[name]
    models = option == "models"
    files = list(level["files"])
    boxes = list(level["macros"])
    if models:
        files = [f"tb/macros/{macro}.v" for macro in boxes if macro in MODELS] + files
        boxes = [macro for macro in boxes if macro not in MODELS]

    def place(root, file):
        return os.path.join(root if file.startswith("rtl/") else ROOT, file)

    entry = {
        "name": spec,
        "top": name,
        "golden": [place(golden, file) for file in files],
        "candidate": [place(copy, file) for file in files],
        "boxes": boxes,
        "clocks": level["clocks"],
        "resets": {},
        "reset_cycles": 0,
        "constants": level.get("constants", {"scan_en": 0}),
    }

    # From the reset, every later reset is held as long as the
    # specification asks, so the proof sees no shorter pulse.
    if proof == "reset":
        held, path = held_wrapper(name, place(golden, files[-1]), level["resets"], out)
        entry["top"] = held
        entry["golden"].append(path)
        entry["candidate"].append(path)
        entry["resets"] = {f"{port}_request": asserted for port, (asserted, _, _) in level["resets"].items()}
        entry["reset_cycles"] = max(cycles for _, _, cycles in level["resets"].values())
    return entry


def chain_entry(units, copy, proof, out, golden=ROOT):
    name, path, inputs = chain_wrapper(units, out, golden)
    if name is None:
        return None
    LEVELS[name] = {
        "files": [file for file in PARTITION_FILES if file != "rtl/gap_port.sv"] + [path],
        "clocks": ["clk"], "resets": PARTITION_RESET if units[0] == "input" else CORE_RESET,
        "macros": PARTITION_MACROS,
        "constants": {"scan_en": 0} if "scan_en" in inputs else {},
    }
    entry = level_entry(name, copy, proof, out, golden)
    entry["name"] = "-".join(units)
    return entry


def patched_copy(copy, patches):
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    for path in patches:
        with open(path) as patch:
            applied = subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=patch, capture_output=True,
                                     text=True)
        if applied.returncode != 0:
            return f"patch {os.path.basename(path)} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    return ""


def prepare(path, out, expect=None, levels=None, proof=None, label=None):
    label = label or os.path.basename(path)[:-len(".patch")]
    fields = read_case(path) if path else {"Mutant": "none, the clean RTL against itself"}
    levels = levels or fields.get("Levels", "")
    proof = proof or fields.get("Proof", "")
    case = {"case": label, "mutant": fields.get("Mutant", ""), "found": fields.get("Found", ""),
            "expect": expect or fields.get("Expect", "equivalent")}

    # case header
    match = PROOF.match(proof)
    if not match or not levels:
        case["error"] = "no Levels line, or a Proof line other than combinational, any or reset"
        return case
    case["proof"] = match.group(1)

    # A case of an ECO revision is proved against that revision's RTL:
    # both copies take the revision's RTL patch, and the mutant's patch
    # counts its lines from the revision's RTL.
    revision = fields.get("Revision", "")
    patches = []
    golden = ROOT
    if revision:
        revision_patch = os.path.join(ROOT, "eco", revision, "rtl.patch")
        if not os.path.isfile(revision_patch):
            case["error"] = f"no RTL patch of revision {revision}"
            return case
        case["revision"] = revision
        patches.append(revision_patch)
        golden = os.path.join(out, f"{label}.golden")
        error = patched_copy(golden, patches)
        if error:
            case["error"] = f"revision {revision}: {error}"
            return case

    # patched copy of the RTL
    copy = os.path.join(out, label)
    error = patched_copy(copy, patches + ([path] if path else []))
    if error:
        case["error"] = error
        return case

    # levels, in the order given
    case["levels"] = []
    for spec in levels.split():
        entry = level_entry(spec, copy, case["proof"], out, golden)
        if entry is None:
            case["error"] = f"unknown level {spec}"
            return case
        case["levels"].append(entry)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("--only", nargs="*", default=[], help="case names")
    parser.add_argument("--bad", help="patch of a mutant that is not equivalent")
    parser.add_argument("--bad-levels", default="")
    parser.add_argument("--bad-proof", default="")
    parser.add_argument("--control", default="", help="levels at which the clean RTL is run against itself")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    os.makedirs(args.out, exist_ok=True)
    cases = []
    names = sorted(file for file in os.listdir(os.path.join(ROOT, args.cases)) if file.endswith(".patch"))
    for name in names:
        if args.only and name[:-len(".patch")] not in args.only:
            continue
        cases.append(prepare(os.path.join(ROOT, args.cases, name), args.out))
    if args.bad:
        cases.append(prepare(os.path.join(ROOT, args.bad), args.out, expect="different",
                             levels=args.bad_levels, proof=args.bad_proof))
    if args.control:
        cases.insert(0, prepare(None, args.out, expect="control", levels=args.control, proof="reset", label="clean"))
    if not cases:
        print(f"FAIL  no cases in {args.cases}")
        return 1

    with open(os.path.join(args.out, "cases.json"), "w") as manifest:
        json.dump(cases, manifest, indent=1)
    for case in cases:
        if "error" in case:
            print(f"FAIL  {case['case']}: {case['error']}")
    return 1 if any("error" in case for case in cases) else 0


if __name__ == "__main__":
    sys.exit(main())
