#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_snapshot.py
# Proof of wide counter and bin reads
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
HARNESS = os.path.join(CHECK_DIR, "read_snapshot.sv")
CELLS = os.path.join(CHECK_DIR, "formal_cells.sv")

SOURCES = [
    "rtl/clock_gate.sv",
    "rtl/port_registers.sv",
    "rtl/port_counters.sv",
    "rtl/gap_histogram.sv",
    "rtl/bin_decoder.sv",
    "rtl/hist_sram.sv",
    "tb/macros/fakeregfile_64x64.v",
]

COUNTERS = 12
MEMORY = "g_bins.u_histogram.g_memory[0]"

# Registers that start at their reset values: the register block's
# requests, which it drops in its first cycle, and the drain's control,
# so that the proof starts outside a clear round with no slot in flight.
# Bins and pre-counts keep any start value.
REGISTERS_START = ["w:u_registers.read_request", "w:u_registers.hist_clear", "w:u_registers.counter_clear"]
DRAIN_START = [
    ("1'0", ["w:g_bins.u_histogram.read_pending"]),
    ("7'0", [f"w:{MEMORY}.clear_remaining"]),
    ("1'0", [f"w:{MEMORY}.s?_valid", f"w:{MEMORY}.s?_read", f"w:{MEMORY}.s?_clear"]),
]
STARTS = {False: [("1'0", REGISTERS_START)], True: [("1'0", REGISTERS_START)] + DRAIN_START}
START_WIRES = {False: 3, True: 17}


def yosys_script(sources, bins, reach, aiger):
    lines = [
        f"read_verilog -formal -sv {HARNESS}",
        f"read_slang {CELLS} {' '.join(sources)} --top port_registers --top port_counters --top gap_histogram",
        f"chparam -set BINS_WATCHED {int(bins)} -set REACH {int(reach)} read_snapshot",
        "hierarchy -check -top read_snapshot",
        "proc",
        "flatten",
        "cd read_snapshot",
    ]
    if bins:
        lines += [
            f"connect -set bin_write \\{MEMORY}.s3_valid",
            f"connect -set bin_write_address \\{MEMORY}.s3_address",
            f"connect -set bin_write_data \\{MEMORY}.write_data",
            "cd ..",
        ]
    else:
        # Each counter takes any value in every cycle, which holds every
        # carry, and the proof needs none of their adders.
        counters = [f"\\g_counters.u_counters.g_counter[{index}].value" for index in range(COUNTERS)]
        lines += [f"connect -unset {counter}" for counter in counters]
        lines += [f"connect -set counter_probe[{48 * index + 47}:{48 * index}] {counter}"
                  for index, counter in enumerate(counters)]
        lines += ["cd ..", "setundef -anyseq -undriven"]
    patterns = [pattern for _, group in STARTS[bins] for pattern in group]
    lines.append(f"select -assert-count {START_WIRES[bins]} {' '.join(patterns)}")
    for value, group in STARTS[bins]:
        lines.append(f"setattr -set init {value} {' '.join(group)}")
    lines += [
        "memory",
        "opt -fast",
        "clk2fflogic",
        "chformal -assume -early",
        "techmap",
        "opt -fast",
        "abc -g AND",
        "opt_clean",
        "check -assert",
        f"write_aiger -zinit {aiger}",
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
    parser.add_argument("--registers", default="rtl/port_registers.sv", help="register block to prove")
    parser.add_argument("--seconds", type=int, default=900, help="time for each engine run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sources = [args.registers if path == "rtl/port_registers.sv" else path for path in SOURCES]
    for path in sources + [HARNESS, CELLS]:
        if not os.path.isfile(path):
            print(f"FAIL  snapshot: no {path}")
            return 1

    failed = False
    for bins, what in [(False, "counters"), (True, "bins")]:
        for reach, meaning in [
            (False, f"low and high word of {what} always form one value, from any start state"),
            (True, f"a carry into the upper word of {what} between the two reads is reached"),
        ]:
            name = f"{what}/{'reach' if reach else 'proof'}"
            base = os.path.join(args.out, f"{what}_{'reach' if reach else 'proof'}")
            with open(base + ".ys", "w") as handle:
                handle.write(yosys_script(sources, bins, reach, base + ".aig"))
            status, _ = run(["yosys", "-q", "-l", base + "_yosys.log", base + ".ys"], base + "_yosys.out", args.seconds)
            if status != 0:
                print(f"FAIL  snapshot/{name}: no model, see {base}_yosys.log")
                failed = True
                continue

            # Property directed reachability proves every assertion for all
            # cycles, or returns the first cycle of a counterexample.
            engine = f"read_aiger {base}.aig; fold; strash; pdr -T {args.seconds}; print_status"
            status, text = run(["yosys-abc", "-c", engine], base + "_pdr.log", args.seconds + 60)
            proved = "Property proved" in text
            found = re.search(r"was asserted in frame (\d+)", text)
            if status is None or not (proved or found):
                print(f"FAIL  snapshot/{name}: undecided, see {base}_pdr.log")
                failed = True
            elif reach and found:
                print(f"pass  snapshot/{name}: {meaning} in cycle {int(found.group(1)) // 2}")
            elif not reach and proved:
                print(f"pass  snapshot/{name}: {meaning}")
            elif reach:
                print(f"FAIL  snapshot/{name}: the case is unreachable, so the proof holds it vacuously")
                failed = True
            else:
                print(f"FAIL  snapshot/{name}: counterexample in cycle {int(found.group(1)) // 2}, see {base}_pdr.log")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
