#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_later_proof.py
# Proof that break_later stuck at 0 changes no record under ECO A
# ------------------------------------------------------------------

# Under ECO A every frame that ends in the second or third slot of a cycle
# is short, so a cycle that breaks a train there also closes it (close_end),
# and the train tracker's restart changes nothing that a record shows. The
# proof runs the partition's frame tracker, boundary encoder and gap
# measure once, and behind them the train tracker and the record former
# twice, one reading break_later and one reading 0. Temporal induction
# proves the two record streams equal in every cycle, with the reset at the
# first edge and every input free after it; the two copies start alike, at
# zero, and the front units from any state. On the base RTL, where a long
# gap breaks a train in those slots with no close, the same pair must fail
# (make check-break-later-bad).

import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECK_DIR)
sys.path.insert(0, CHECK_DIR)

import mutant_copies  # noqa: E402

HARNESS = os.path.join(CHECK_DIR, "break_later_proof.sv")
FRONT = ["frame_tracker", "boundary_encoder", "gap_measure"]
BACK = ["train_tracker", "record_former"]
SOURCES = ["rtl/frame_tracker.sv", "rtl/boundary_encoder.sv", "rtl/gap_measure.sv", "rtl/train_tracker.sv",
           "rtl/clock_gate.sv", "rtl/record_former.sv"]
CELLS = os.path.join(CHECK_DIR, "formal_cells.sv")
COPIES = "t:*dff* t:*dlatch* %u c:*$driver$u_golden.* c:*$driver$u_mutant.* %u %i"

# Registers of the probes: the train tracker's train state, which its
# restart loads, and the record former's staging register
TRAIN = ["small_frames", "frames_sum", "frames_carry", "frames_over", "octets_sum", "octets_carry", "octets_over",
         "duration_sum", "duration_carry", "duration_over", "min_gap", "max_gap", "start_cycle", "start_block"]
STAGING = ["cycle", "block", "frames_sum", "frames_carry", "frames_over", "octets_sum", "octets_carry", "octets_over",
           "duration_sum", "duration_carry", "duration_over", "min_gap", "max_gap"]


def pair_module(front, back, out):
    """The front chain once and the back chain twice, the second with break_later at 0."""
    front_ports = mutant_copies.port_lines(front[1], front[0])
    back_ports = mutant_copies.port_lines(back[1], back[0])
    inputs = [(kind, port) for direction, kind, port in front_ports if direction == "input"]
    wires = [(kind, port) for direction, kind, port in front_ports if direction == "output"]
    outputs = [(kind, port) for direction, kind, port in back_ports if direction == "output"]
    if [port for _, port in outputs] != ["record_valid", "record"]:
        return None
    ports = [("input", kind, port) for kind, port in inputs]
    ports += [("output", kind, f"{port}_{copy}") for copy in ("golden", "mutant") for kind, port in outputs]
    width = max(len(kind) for _, kind, _ in ports)
    lines = [
        "// " + "-" * 66,
        "// break_later_pair.sv",
        "// Front units once, train tracker and record former twice",
        "// " + "-" * 66,
        "",
        "module break_later_pair (",
    ]
    lines += [f"  {direction:<6} {kind:<{width}} {port}{',' if index < len(ports) - 1 else ''}"
              for index, (direction, kind, port) in enumerate(ports)]
    lines += [");", ""]
    lines += [f"  {kind:<{width}} {port};" for kind, port in wires] + [""]
    connections = [f".{port} ({port})" for _, _, port in front_ports]
    lines += [f"  {front[0]} u_front ("]
    lines += [f"    {item}{',' if index < len(connections) - 1 else ''}" for index, item in enumerate(connections)]
    lines += ["  );", ""]
    for copy in ("golden", "mutant"):
        connections = []
        for direction, _, port in back_ports:
            if direction == "output":
                signal = f"{port}_{copy}"
            elif port == "scan_en":
                signal = "1'b0"
            elif port == "break_later" and copy == "mutant":
                signal = "1'b0"
            else:
                signal = port
            connections.append(f".{port} ({signal})")
        lines += [f"  {back[0]} u_{copy} ("]
        lines += [f"    {item}{',' if index < len(connections) - 1 else ''}" for index, item in enumerate(connections)]
        lines += ["  );", ""]
    lines += ["endmodule", ""]
    path = os.path.join(out, "break_later_pair.sv")
    with open(path, "w") as text:
        text.write("\n".join(lines))
    return path


def widths(path, names):
    """Bits of each named register, from its declaration."""
    with open(path) as text:
        source = text.read()
    bits = {}
    for name in names:
        match = re.search(rf"^\s*logic\s*(?:\[(\d+):0\])?\s*{name};", source, re.M)
        if not match:
            return None
        bits[name] = int(match.group(1)) + 1 if match.group(1) else 1
    return bits


def probe(wire, copy, unit, bits):
    """Connections of a probe's slices to the named registers of one copy."""
    lines = []
    low = 0
    for name, width in bits.items():
        lines.append(f"connect -set {wire}[{low + width - 1}:{low}] \\u_pair.u_{copy}.u_{unit}.{name}")
        low += width
    return lines


def yosys_script(sources, train, staging, engine, base):
    lines = [
        f"read_verilog -formal -sv {HARNESS}",
        f"read_slang {' '.join(sources)} --top break_later_pair",
        f"chparam -set TRAIN_BITS {sum(train.values())} -set STAGING_BITS {sum(staging.values())} break_later_proof",
        "hierarchy -check -top break_later_proof",
        "proc",
        "flatten",
        "cd break_later_proof",
        "connect -set break_later \\u_pair.u_front.u_gap_measure.break_later",
        "connect -set close_end \\u_pair.u_front.u_gap_measure.close_end",
    ]
    for copy in ("golden", "mutant"):
        lines += [
            f"connect -set {copy}_open \\u_pair.u_{copy}.u_train_tracker.open",
        ]
        lines += probe(f"{copy}_train", copy, "train_tracker", train)
        lines += probe(f"{copy}_staging", copy, "record_former", staging)
    lines += ["cd .."]
    lines += [
        # Registers of the two copies start at zero, so alike; the front
        # units' registers take any start value.
        f"select -assert-min 40 {COPIES}",
        f"setundef -zero -init {COPIES}",
        "memory",
        "opt -fast",
        "clk2fflogic",
        "opt_clean",
        "check -assert",
        # Temporal induction: the base case from the start, and the step
        # from any state in which every assertion held for the steps before.
        f"sat -tempinduct -prove-asserts -set-assumes -maxsteps {engine} -dump_vcd {base}_trace.vcd",
    ]
    return "\n".join(lines) + "\n"


def run(command, log, seconds):
    """Exit status and output of a command, or None if it ran out of time."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None, ""
    with open(log) as handle:
        return result.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", default="eco_a", help="ECO revision whose RTL patch is applied, or base")
    parser.add_argument("--steps", type=int, default=24, help="most steps of the induction, two a clock cycle")
    parser.add_argument("--seconds", type=int, default=1800, help="time for the proof")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    name = f"break_later/{args.revision}"

    # RTL of the revision
    tree = os.path.join(args.out, "tree")
    patches = [] if args.revision == "base" else [os.path.join(ROOT, "eco", args.revision, "rtl.patch")]
    for path in patches + [HARNESS, CELLS]:
        if not os.path.isfile(path):
            print(f"FAIL  {name}: no {path}")
            return 1
    error = mutant_copies.patched_copy(tree, patches)
    if error:
        print(f"FAIL  {name}: {error}")
        return 1

    # chains as wired in the partition, and the pair
    chains = []
    for units in (FRONT, BACK):
        module, path, _ = mutant_copies.chain_wrapper(units, args.out, tree)
        if module is None:
            print(f"FAIL  {name}: the partition has no chain {'-'.join(units)}")
            return 1
        chains.append((module, path))
    pair = pair_module(chains[0], chains[1], args.out)
    if pair is None:
        print(f"FAIL  {name}: the record former's outputs are not record_valid and record")
        return 1
    sources = [CELLS] + [os.path.join(tree, path) for path in SOURCES] + [path for _, path in chains] + [pair]

    train = widths(os.path.join(tree, "rtl", "train_tracker.sv"), TRAIN)
    staging = widths(os.path.join(tree, "rtl", "record_former.sv"), STAGING)
    if train is None or staging is None:
        print(f"FAIL  {name}: a probed register is not declared as the proof expects")
        return 1

    base = os.path.join(args.out, "proof")
    with open(base + ".ys", "w") as handle:
        handle.write(yosys_script(sources, train, staging, args.steps, base))
    status, text = run(["yosys", "-l", base + "_yosys.log", base + ".ys"], base + "_yosys.out", args.seconds)
    failed = re.search(r"^SAT temporal induction proof finished - model found for base case: FAIL!", text, re.M)
    proved = re.search(r"^Induction step proven: SUCCESS!", text, re.M) and not failed
    steps = re.findall(r"^\[base case (\d+)\]", text, re.M)
    cycle = int(steps[-1]) // 2 if failed and steps else None
    if status is None:
        print(f"FAIL  {name}: undecided in {args.seconds} s, see {base}_yosys.log")
        return 1
    if proved:
        length = re.findall(r"^\[induction step (\d+)\]", text, re.M)
        print(f"pass  {name}: the records with break_later stuck at 0 equal the partition's in every cycle "
              f"(induction length {length[-1] if length else '?'})")
        return 0
    if failed:
        print(f"FAIL  {name}: the two copies part in cycle {cycle} from the start, see {base}_trace.vcd")
    else:
        print(f"FAIL  {name}: undecided, see {base}_yosys.log")
    return 1

if __name__ == "__main__":
    sys.exit(main())
