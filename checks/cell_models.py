#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_models.py
# Simulation models of every cell flavor
# ------------------------------------------------------------------
import argparse
import glob
import os
import re

# The platform ships its models for RVT alone, and every flavor has
# the same function.
FLAVORS = ("L", "R", "SL")

# The clock tree simulates in zero time. Flop outputs change a little
# later, so that no register deep in the tree can take its neighbour's
# new value in the same step.
FLOP_OUTPUT_DELAY_NS = 0.1


def flavored(text, flavor):
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)


def delay_flop_outputs(text):
    # Only modules built on a flop primitive; clock gates keep zero delay.
    def patch(match):
        body = match.group(0)
        if "altos_dff" not in body:
            return body
        return re.sub(r"\bbuf \((QN?),", rf"buf #{FLOP_OUTPUT_DELAY_NS} (\1,", body)
    return re.sub(r"^module .*?^endmodule", patch, text, flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Fill, tap and decap cells are empty modules of their own file
    cell_dir = os.path.join(args.platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources += glob.glob(os.path.join(cell_dir, "empty.v"))
    if not sources:
        raise SystemExit(f"cell models: none under {args.platform}/verilog/stdcell")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        for path in sources:
            with open(path) as handle:
                text = delay_flop_outputs(handle.read())
            for flavor in FLAVORS:
                out.write(f"// from {os.path.basename(path)}, flavor {flavor}\n")
                out.write(flavored(text, flavor))
                out.write("\n")
    print(f"cell models: {len(sources)} files in {len(FLAVORS)} flavors to {args.out}")


if __name__ == "__main__":
    main()
