#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_bench.py
# Files and plusargs of the testbench's workload run
# ------------------------------------------------------------------

import argparse
import json
import os
import shlex
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the revision's sources, holding design.json")
    parser.add_argument("--design", help="design description, if not the one in the root")
    parser.add_argument("--run", default="workload", help="part of the name of the run whose activity is taken")
    parser.add_argument("--default", nargs="*", default=[], help="plusargs that the run gets unless it names them")
    parser.add_argument("--files", required=True, help="list of bench files and plusargs to write")
    parser.add_argument("--top", required=True, help="file to write the bench's top module to")
    args = parser.parse_args()

    root = os.path.abspath(args.source)
    description = args.design or os.path.join(root, "design.json")
    with open(description) as handle:
        design = json.load(handle)
    bench = design.get("bench") or sys.exit(f"handoff bench: no bench in {description}")

    # The run is picked as sign-off picks it: the one named after the
    # workload, else the first.
    runs = bench.get("plusargs") or [""]
    chosen = next((run for run in runs if args.run in run), runs[0])
    plusargs = shlex.split(chosen)
    named = {word.split("=")[0] for word in plusargs}
    plusargs += [word for word in args.default if word.split("=")[0] not in named]
    period = design["clocks"][0]["period_ns"]
    plusargs.append(f"+period_ns={period}")

    # Paths in plusargs count from the sources' root, and the run starts
    # elsewhere.
    resolved = []
    for word in plusargs:
        name, equals, value = word.partition("=")
        if equals and value and os.path.exists(os.path.join(root, value)):
            word = f"{name}={os.path.join(root, value)}"
        resolved.append(word)

    files = [os.path.join(root, path) for path in bench["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"handoff bench: missing {' '.join(missing)}")
    with open(args.files, "w") as handle:
        handle.write("\n".join(files + resolved) + "\n")
    with open(args.top, "w") as handle:
        handle.write(bench["top"] + "\n")
    print(f"handoff bench: {bench['top']} with {' '.join(resolved)}")


if __name__ == "__main__":
    main()
