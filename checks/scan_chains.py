#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chain trace and shift testbench
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlists  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
MARGIN_CYCLES = 64


class ChainError(Exception):
    pass


# ==================================================================
# Trace
# ==================================================================

def bus_bits(module, pin, bits):
    names = module.port_bits(pin) if module else [pin]
    if len(bits) == 1 and len(names) > 1:
        return {}
    return dict(zip(names, bits))


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains_of = {}

    def chains(self, name):
        """Map of chain index to (length, inversions, scan flops) of a module."""
        if name in self.chains_of:
            return self.chains_of[name]
        module = self.modules[name]
        if self.scan_in not in module.directions:
            self.chains_of[name] = {}
            return {}
        loads = {}
        scan_flops = []
        for instance in module.instances:
            master = self.modules.get(instance.master)
            if master:
                self.chains(instance.master)
                for pin, bits in instance.pins.items():
                    if master.directions.get(pin) == "input":
                        for bit, net in bus_bits(master, pin, bits).items():
                            loads.setdefault(net, []).append((instance, bit))
                continue
            for pin, bits in instance.pins.items():
                if bits and pin not in OUTPUT_PINS:
                    loads.setdefault(bits[0], []).append((instance, pin))
            if SCAN_FLOP.match(instance.master):
                scan_flops.append(instance)

        outputs = set(module.port_bits(self.scan_out))
        result = {}
        on_chain = set()
        for start in module.port_bits(self.scan_in):
            index = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
            length, inversions, flops, end = self.walk(module, loads, outputs, start)
            expected_end = f"{self.scan_out}[{index}]"
            if end != expected_end:
                raise ChainError(f"{name}: chain from {start} ends at {end}, not {expected_end}")
            result[index] = (length, inversions, flops)
            on_chain.update(flops)
        self.chains_of[name] = result

        missing = [instance.name for instance in scan_flops if instance.name not in on_chain]
        if missing:
            raise ChainError(f"{name}: {len(missing)} scan flops on no chain, such as {missing[0]}")
        return result

    def walk(self, module, loads, outputs, net):
        length = 0
        inversions = 0
        flops = []
        visited = set()
        while True:
            stops = self.stops(loads, outputs, net, 0)
            if len(stops) != 1:
                names = ", ".join(sorted(stop[1] if stop[0] == "port" else f"{stop[1][0].name}/{stop[1][1]}"
                                         for stop in stops)[:4]) or "nothing"
                raise ChainError(f"{module.name}: net {net} after {length} flops reaches {names}")
            kind, target, parity = stops[0]
            inversions += parity
            if kind == "port":
                return length, inversions, flops, target
            instance, pin = target
            if instance.name in visited:
                raise ChainError(f"{module.name}: chain loops at {instance.name}")
            visited.add(instance.name)
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(instance.name)
                net = instance.pins["QN"][0]
            else:
                index = int(re.search(r"\[(\d+)\]$", pin).group(1))
                inner_length, inner_inversions, _ = self.chains_of[instance.master][index]
                length += inner_length
                inversions += inner_inversions
                master = self.modules[instance.master]
                out_bits = bus_bits(master, self.scan_out, instance.pins[self.scan_out])
                net = out_bits[f"{self.scan_out}[{index}]"]

    def stops(self, loads, outputs, net, parity):
        found = []
        if net in outputs:
            found.append(("port", net, parity))
        for instance, pin in loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(instance.master):
                found.append(("flop", (instance, pin), parity))
            elif pin.startswith(self.scan_in + "[") and instance.master in self.modules:
                found.append(("partition", (instance, pin), parity))
            elif pin == "A" and BUFFER.match(instance.master):
                found.extend(self.stops(loads, outputs, instance.pins["Y"][0], parity))
            elif pin == "A" and INVERTER.match(instance.master):
                found.extend(self.stops(loads, outputs, instance.pins["Y"][0], parity + 1))
        return found


# ==================================================================
# Testbench
# ==================================================================

def write_testbench(path, module, chains, cycles, stimulus_file, clocks, held):
    width = len(module.port_bits("scan_in"))
    lines = [
        "// ------------------------------------------------------------------",
        "// scan_shift_tb.sv",
        f"// Shift test of the {module.name} scan chains",
        "// ------------------------------------------------------------------",
        "",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[k][0]) for k in range(width)) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chains[k][1] % 2) for k in range(width)) + "};",
        "",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  int                first_miss [CHAINS];",
        "  int                misses [CHAINS];",
        "  int                failed;",
        "",
    ]
    connections = []
    for port in module.ports:
        high, low = module.widths.get(port, (None, None))
        declared = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  logic {declared}{port};")
        connections.append(f"    .{port} ({port})")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Clocks of both domains shift together",
        "  initial begin",
    ]
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines += ["    forever begin", "      #5;"]
    for clock in clocks:
        lines.append(f"      {clock} = !{clock};")
    lines += ["    end", "  end", ""]

    lines += ["  // Shift mode", "  initial begin"]
    for port in module.ports:
        if port in clocks or port == "scan_in" or module.directions.get(port) != "input":
            continue
        lines.append(f"    {port} = '{held.get(port, 0)};")
    lines += [
        f"    $readmemh(\"{stimulus_file}\", stimulus);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      first_miss[chain] = -1;",
        "      misses[chain] = 0;",
        "    end",
        "    scan_in = stimulus[0];",
        "",
        "    // Bit c enters at edge c and leaves LENGTH edges later",
        "    for (int cycle = 0; cycle < CYCLES - 1; cycle++) begin",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle + 1 >= LENGTH[chain]) begin",
        "          if (scan_out[chain] !== (stimulus[cycle + 1 - LENGTH[chain]][chain] ^ INVERT[chain])) begin",
        "            misses[chain]++;",
        "            if (first_miss[chain] < 0) first_miss[chain] = cycle + 1;",
        "          end",
        "        end",
        "      end",
        "      scan_in = stimulus[cycle + 1];",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (misses[chain] == 0) begin",
        "        $display(\"pass  chain %0d: %0d flops, pattern out after exactly %0d shifts\", chain, LENGTH[chain], LENGTH[chain]);",
        "      end else begin",
        "        $display(\"FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first after %0d shifts\",",
        "                 chain, LENGTH[chain], misses[chain], CYCLES - LENGTH[chain], first_miss[chain]);",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        "      $error(\"scan shift: %0d of %0d chains failed\", failed, CHAINS);",
        "    end else begin",
        "      $display(\"scan shift: all %0d chains pass\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1 in shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"FAIL  scan: no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    tracer = Tracer(modules, "scan_in", "scan_out")
    try:
        chains = tracer.chains(args.top)
    except ChainError as error:
        print(f"FAIL  scan trace: {error}")
        raise SystemExit(1)
    if len(chains) != args.chains:
        print(f"FAIL  scan trace: {args.top} has {len(chains)} chains, not {args.chains}")
        raise SystemExit(1)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index in sorted(chains):
            length, inversions, flops = chains[index]
            handle.write(f"chain {index}: {length} flops, {inversions} inversions\n")
            print(f"trace chain {index}: {length} flops, {inversions % 2 and 'inverted' or 'true'} at scan_out")

    cycles = max(length for length, _, _ in chains.values()) + MARGIN_CYCLES
    generator = random.Random(args.seed)
    stimulus_file = os.path.abspath(os.path.join(args.out, "stimulus.hex"))
    with open(stimulus_file, "w") as handle:
        digits = (len(chains) + 3) // 4
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(len(chains)):0{digits}x}\n")

    # Mode shift: scan enable and test mode high
    held = {port: 1 for port in ["scan_en", "test_mode"] + args.high if port in top.directions}
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), top, chains, cycles, stimulus_file,
                    args.clocks, held)


if __name__ == "__main__":
    main()
