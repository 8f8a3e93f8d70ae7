#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description of a revision's patched sources
# ------------------------------------------------------------------

import argparse
import json
import os

# Keys whose paths name sources. The specification, the flow settings
# and the constraints are those of the base and keep their paths.
SOURCE_KEYS = ("files", "inc", "model")
BENCH_KEYS = ("files", "inc", "data")


def moved(path, root):
    """The path under the revision's source copy, where the copy holds it."""
    copied = os.path.join(root, path)
    return copied if os.path.exists(copied) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="design description inside the patched copy")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    for key in SOURCE_KEYS:
        if isinstance(design.get(key), list):
            design[key] = [moved(path, args.root) for path in design[key]]
        elif isinstance(design.get(key), str):
            design[key] = moved(design[key], args.root)
    bench = design.get("bench", {})
    for key in BENCH_KEYS:
        if isinstance(bench.get(key), list):
            bench[key] = [moved(path, args.root) for path in bench[key]]

    missing = [path for path in design.get("files", []) + bench.get("files", []) if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"eco design: missing sources {missing}")

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: {args.out} from {args.source}")


if __name__ == "__main__":
    main()
