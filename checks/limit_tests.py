#!/usr/bin/env python3
# ------------------------------------------------------------------
# limit_tests.py
# Unit tests at the counting limits, on clean and mutated RTL
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

with open(os.path.join(ROOT, "designs", "gap_port.json")) as description:
    PARTITION_FILES = json.load(description)["files"]

# Top module and sources of each test, from the root of a source tree
TESTS = {
    "histogram": ("histogram_limits_tb", [
        "rtl/clock_gate.sv",
        "rtl/bin_decoder.sv",
        "rtl/hist_sram.sv",
        "rtl/gap_histogram.sv",
        "tb/macros/fakeregfile_64x64.v",
        "checks/histogram_limits_tb.sv",
    ]),
    "drain": ("histogram_drain_tb", [
        "rtl/clock_gate.sv",
        "rtl/bin_decoder.sv",
        "rtl/hist_sram.sv",
        "rtl/gap_histogram.sv",
        "tb/macros/fakeregfile_64x64.v",
        "checks/histogram_drain_tb.sv",
    ]),
    "record": ("record_limits_tb", [
        "rtl/clock_gate.sv",
        "rtl/record_former.sv",
        "checks/record_limits_tb.sv",
    ]),
    "fabric": ("fabric_limits_tb", [
        "rtl/clock_gate.sv",
        "rtl/sync_cell.sv",
        "rtl/reg_fabric.sv",
        "checks/fabric_limits_tb.sv",
    ]),
    "counters": ("counter_limits_tb", [
        "rtl/clock_gate.sv",
        "rtl/port_counters.sv",
        "checks/counter_limits_tb.sv",
    ]),
    "port": ("port_limits_tb", [
        "tb/macros/fakeram_256x128.v",
        "tb/macros/fakeregfile_64x64.v",
        *PARTITION_FILES,
        "checks/port_limits_tb.sv",
    ]),
}

TIME_LIMIT_S = 300


def run_test(name, source_root, work, simulate):
    top, files = TESTS[name]
    paths = []
    for file in files:
        root = source_root if file.startswith("rtl/") else ROOT
        path = os.path.abspath(os.path.join(root, file))
        if not os.path.isfile(path):
            return None, f"no {path}"
        paths.append(path)
    command = simulate.format(top=top, files=" ".join(shlex.quote(path) for path in paths))
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, shell=True, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return None, f"no end within {TIME_LIMIT_S} s, see {log}"
    with open(log) as text:
        lines = text.read().splitlines()
    return (status, lines), log


def read_case(path):
    fields = {}
    with open(path) as text:
        for line in text:
            if line.startswith("--- "):
                break
            match = re.match(r"^(Mutant|Test|Fails):\s*(.*\S)", line)
            if match:
                fields[match.group(1)] = match.group(2)
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="command with {top} and {files}")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failed = 0

    # clean RTL
    for name in TESTS:
        result, detail = run_test(name, ROOT, os.path.join(args.out, "clean"), args.simulate)
        if result is None:
            print(f"FAIL  limits/{name}: can't run, {detail}")
            failed += 1
            continue
        status, lines = result
        passes = [line for line in lines if line.startswith("pass  ")]
        fails = [line for line in lines if line.startswith("FAIL  ")]
        if status != 0 or fails or not passes:
            print(f"FAIL  limits/{name}: clean RTL fails (exit {status}), see {detail}")
            for line in fails:
                print(f"      {line}")
            failed += 1
        else:
            print(f"pass  limits/{name}: clean RTL passes {len(passes)} checks")

    # one mutant a case, on its own copy of the RTL
    cases = sorted(file for file in os.listdir(args.cases) if file.endswith(".patch"))
    if not cases:
        print(f"FAIL  mutants: no cases in {args.cases}")
        failed += 1
    for case in cases:
        label = case[:-len(".patch")]
        fields = read_case(os.path.join(args.cases, case))
        if fields.get("Test") not in TESTS or "Fails" not in fields:
            print(f"FAIL  mutant {label}: no Test or Fails line naming a test")
            failed += 1
            continue
        copy = os.path.join(args.out, "mutants", label)
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
        with open(os.path.join(args.cases, case)) as patch:
            applied = subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=patch,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            print(f"FAIL  mutant {label}: patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
            failed += 1
            continue
        result, detail = run_test(fields["Test"], copy, copy, args.simulate)
        if result is None:
            print(f"FAIL  mutant {label}: can't run, {detail}")
            failed += 1
            continue
        status, lines = result
        target = f"FAIL  {fields['Fails']}:"
        hits = [line for line in lines if line.startswith(target)]
        if status == 0:
            print(f"FAIL  mutant {label}: survives {fields['Test']}, see {detail}")
            failed += 1
        elif not hits:
            print(f"FAIL  mutant {label}: {fields['Test']} fails, but without '{target}', see {detail}")
            failed += 1
        else:
            print(f"pass  mutant {label}: caught by {fields['Test']}, {hits[0][6:]}")

    print("LIMITS FAIL" if failed else "LIMITS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
