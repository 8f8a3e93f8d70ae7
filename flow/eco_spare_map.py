#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spare_map.py
# Metal-only patch on the spare cells of the base
# ------------------------------------------------------------------

import argparse
import fnmatch
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from eco_changes import components  # noqa: E402
from eco_patch import CONSTANTS, Design, compile_cells, read_liberty, state_polarity  # noqa: E402
from netlist import read_netlists  # noqa: E402

SITE_CONTEXTS = 4
MAX_SUPPORT = 6
CANDIDATES_PER_GATE = 5
COPY_DEPTH = 2
TIGHT_WEIGHT = 4.0
CHECK_BATCH = 32
INFINITE = float("inf")


# ==================================================================
# Cones and their simulation
# ==================================================================

class Cone:
    """Logic between some registers' D inputs and the registers, ports and ties before them."""

    def __init__(self, design, registers, functions, hold):
        self.design = design
        self.functions = functions
        self.registers = registers
        self.ends = {name: design.instances[name].pins["D"][0] for name in registers}
        self.gates = set()
        self.sources = {}
        self.constants = {}
        stack = list(self.ends.values())
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in CONSTANTS:
                self.constants[net] = CONSTANTS[net]
                continue
            source = design.driver.get(net)
            if source is None:
                raise SystemExit(f"eco spare map: {net} in the cone has no driver")
            if source[0] == "port":
                self.sources[net] = ("port", net, net in hold)
                continue
            cell = design.cell(source[0])
            if cell.kind == "register":
                self.sources[net] = ("register", source[0], source[1])
                continue
            if cell.kind != "logic":
                raise SystemExit(f"eco spare map: {source[0]} ({cell.name}) drives the cone")
            if cell.functions.get(source[1]) in ("0", "1"):
                self.constants[net] = int(cell.functions[source[1]])
                continue
            self.gates.add(source[0])
            stack.extend(net for pin, net in self.inputs(source[0]))
        self.order = self.sort()
        self.users = defaultdict(list)
        for name in self.order:
            for pin, net in self.inputs(name):
                self.users[net].append(name)

    def sort(self):
        """Cone gates in an order where every input is computed first."""
        ordered = []
        placed = set()
        waiting = sorted(self.gates)
        while waiting:
            later = []
            for name in waiting:
                sources = [self.design.driver.get(net, ("port",))[0] for pin, net in self.inputs(name)]
                if all(source not in self.gates or source in placed for source in sources):
                    ordered.append(name)
                    placed.add(name)
                else:
                    later.append(name)
            if len(later) == len(waiting):
                raise SystemExit("eco spare map: the cone holds a loop")
            waiting = later
        return ordered

    def pins(self, name, direction):
        cell = self.design.cell(name)
        return [(pin, bits[0]) for pin, bits in sorted(self.design.instances[name].pins.items())
                if cell.directions.get(pin) == direction and bits]

    def inputs(self, name):
        return self.pins(name, "input")

    def outputs(self, name):
        return [net for pin, net in self.pins(name, "output")]

    def variable(self, net):
        return self.sources[net][1]

    def source_word(self, net, words, mask):
        """Word of a source net from the word of its register's data or its port."""
        kind, name, detail = self.sources[net]
        if kind == "port":
            return 0 if detail else words[name]
        cell = self.design.cell(name)
        direct = (cell.functions.get(detail, "") == cell.state[0]) == bool(state_polarity(cell))
        return words[name] if direct else words[name] ^ mask

    def simulate(self, words, mask, forced=None, pins=None):
        """Words of every cone net; forced nets and pins take given words."""
        forced = forced or {}
        pins = pins or {}
        value = {net: self.source_word(net, words, mask) for net in self.sources}
        value.update({net: mask if constant else 0 for net, constant in self.constants.items()})
        value.update(forced)
        for name in self.order:
            cell = self.design.cell(name)
            arguments = {pin: pins.get((name, pin), value.get(net, 0)) for pin, net in self.inputs(name)}
            for pin, net in self.pins(name, "output"):
                if net not in forced:
                    value[net] = self.functions[cell.name][pin](**arguments, MASK=mask)
        return value


class Space:
    """Every value of one slot's variables, repeated under several settings of the others."""

    def __init__(self, slot_variables, contexts):
        self.width = 1 << len(slot_variables)
        if self.width < 8:
            raise SystemExit("eco spare map: a slot needs three inputs or more")
        self.contexts = contexts
        self.bits = self.width * len(contexts)
        self.mask = (1 << self.bits) - 1
        self.block = (1 << self.width) - 1
        points = np.arange(self.width)
        self.pattern = {}
        for index, variable in enumerate(slot_variables):
            bits = np.packbits((points >> index) & 1, bitorder="little")
            self.pattern[variable] = int.from_bytes(bits.tobytes(), "little")

    def words(self, variables):
        size = self.width // 8
        ones = b"\xff" * size
        zeros = bytes(size)
        words = {}
        for variable in variables:
            if variable in self.pattern:
                data = self.pattern[variable].to_bytes(size, "little") * len(self.contexts)
            else:
                data = b"".join(ones if context.get(variable, 0) else zeros for context in self.contexts)
            words[variable] = int.from_bytes(data, "little")
        return words

    def blocks(self, word):
        return [(word >> (position * self.width)) & self.block for position in range(len(self.contexts))]


def bools(word, width):
    data = word.to_bytes((width + 7) // 8, "little")
    return np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little")[:width].astype(bool)


# ==================================================================
# Functions with don't cares
# ==================================================================

def reduce_support(value, care, count):
    """Variables that the function needs, and its table over them."""
    value = value.reshape((2,) * count)
    care = care.reshape((2,) * count)
    variables = list(range(count))
    for variable in range(count):
        axis = len(variables) - 1 - variables.index(variable)
        value0, value1 = np.take(value, 0, axis), np.take(value, 1, axis)
        care0, care1 = np.take(care, 0, axis), np.take(care, 1, axis)
        if np.any((value0 != value1) & care0 & care1):
            continue
        value = np.where(care0, value0, value1)
        care = care0 | care1
        variables.remove(variable)
    return variables, value.reshape(-1), care.reshape(-1)


def table(bits):
    return sum(1 << int(index) for index in np.flatnonzero(bits))


def project(bits, variables):
    """Table of a function over some of the variables, with the others at 0."""
    points = [sum(1 << variable for position, variable in enumerate(variables) if index >> position & 1)
              for index in range(1 << len(variables))]
    return bits[np.array(points)]


def depends_only_on(bits, count, variables):
    array = bits.reshape((2,) * count)
    for variable in range(count):
        axis = count - 1 - variable
        if variable not in variables and np.any(np.take(array, 0, axis) != np.take(array, 1, axis)):
            return False
    return True


# ==================================================================
# Exact synthesis from the spare gates
# ==================================================================

def smt_function(text, arguments):
    """SMT-LIB term of a Liberty function, its pins replaced by the given terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def joined(operator, terms):
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return joined("bvor", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return joined("bvxor", terms)

    # A space between two factors is an AND as well.
    def conjunction():
        terms = [factor()]
        while peek() in ("*", "&", "!", "(", "0", "1") or (peek() and peek()[0].isalpha()):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return joined("bvand", terms)

    def factor():
        token = take()
        if token == "!":
            term = f"(bvnot {factor()})"
        elif token == "(":
            term = disjunction()
            take()
        elif token in ("0", "1"):
            term = arguments["0"] if token == "0" else f"(bvnot {arguments['0']})"
        else:
            term = arguments[token]
        while peek() == "'":
            take()
            term = f"(bvnot {term})"
        return term

    return disjunction()


def hexadecimal(value, width):
    return f"#x{value:0{width // 4}x}" if width % 4 == 0 else f"#b{value:0{width}b}"


def integer_function(pins, function):
    """Liberty function on Python integers, each bit a point."""
    text = re.sub(r"\b1\b", "(-1)", function.replace("!", "~").replace("*", "&").replace("+", "|"))
    return eval(f"lambda {', '.join(pins)}: {text}")


def simplify(circuit, gates, constants):
    """Each gate as the kind with the fewest pins that gives its function from the same sources.

    The solver may take a wide gate with a tied pin, or with two pins on
    one net, such as an OAI21 for a NAND2, where a plainer spare serves.
    """
    simpler = []
    for kind, inputs in circuit:
        sources = sorted({source for source in inputs if source not in constants})
        full = (1 << (1 << len(sources))) - 1
        words = {source: sum(1 << point for point in range(1 << len(sources)) if point >> index & 1)
                 for index, source in enumerate(sources)}
        words[constants[0]] = 0
        words[constants[1]] = full
        master, pins, function = gates[kind]
        wanted = integer_function(pins, function)(*[words[source] for source in inputs]) & full
        best = (len(pins), kind, inputs)
        for other, (other_master, other_pins, other_function) in enumerate(gates):
            if len(other_pins) >= best[0]:
                continue
            compiled = integer_function(other_pins, other_function)
            for picked in itertools.product(sources + list(constants), repeat=len(other_pins)):
                if compiled(*[words[source] for source in picked]) & full == wanted:
                    best = (len(other_pins), other, list(picked))
                    break
        simpler.append((best[1], best[2]))
    return simpler


class Synthesis:
    """Fewest spare gates for a function with don't cares, as a satisfiability problem for Z3.

    Each gate picks its kind and, for each pin, a literal or an earlier
    gate. Every signal is the bit vector of its truth table over the
    site's inputs, so one solution serves every point at once. The
    solver's effort is bounded in its own units, not in seconds, so that
    a run gives the same answer on a busy machine.
    """

    def __init__(self, gates, effort, threads):
        self.gates = gates
        self.effort = effort
        self.threads = threads
        self.pins = max(len(pins) for master, pins, function in gates)
        self.swaps = [self.symmetric_pins(pins, function) for master, pins, function in gates]

    @staticmethod
    def symmetric_pins(pins, function):
        """Pairs of pins that can change places without changing the function."""
        compiled = integer_function(pins, function)
        words = {pin: random.Random(index).getrandbits(64) for index, pin in enumerate(pins)}
        pairs = []
        for first, second in itertools.combinations(range(len(pins)), 2):
            swapped = dict(words)
            swapped[pins[first]], swapped[pins[second]] = words[pins[second]], words[pins[first]]
            if compiled(**words) == compiled(**swapped):
                pairs.append((first, second))
        return pairs

    def script(self, literals, width, value, care, limits, count):
        select = max(2, (len(literals) + count).bit_length())
        kind_bits = max(2, len(self.gates).bit_length())
        zero = hexadecimal(0, width)
        lines = ["(set-option :produce-models true)", f"(set-option :rlimit {self.effort})", "(set-logic QF_BV)"]
        for index, literal in enumerate(literals):
            lines.append(f"(define-fun l{index} () (_ BitVec {width}) {hexadecimal(literal, width)})")

        def kind_is(gate, kind):
            return f"(= t{gate} (_ bv{kind} {kind_bits}))"

        for gate in range(count):
            lines.append(f"(declare-const t{gate} (_ BitVec {kind_bits}))")
            lines.append(f"(assert (bvult t{gate} (_ bv{len(self.gates)} {kind_bits})))")
            sources = [f"l{index}" for index in range(len(literals))] + [f"g{earlier}" for earlier in range(gate)]
            for pin in range(self.pins):
                name = f"s{gate}_{pin}"
                lines.append(f"(declare-const {name} (_ BitVec {select}))")
                lines.append(f"(assert (bvult {name} (_ bv{len(sources)} {select})))")
                term = sources[-1]
                for index in range(len(sources) - 2, -1, -1):
                    term = f"(ite (= {name} (_ bv{index} {select})) {sources[index]} {term})"
                lines.append(f"(define-fun i{gate}_{pin} () (_ BitVec {width}) {term})")

            # Pins that a kind leaves free select literal 0, and pins that
            # may swap take their sources in order.
            for kind, (master, kind_pins, function) in enumerate(self.gates):
                for pin in range(len(kind_pins), self.pins):
                    lines.append(f"(assert (=> {kind_is(gate, kind)} (= s{gate}_{pin} (_ bv0 {select}))))")
                for first, second in self.swaps[kind]:
                    lines.append(f"(assert (=> {kind_is(gate, kind)} (bvule s{gate}_{first} s{gate}_{second})))")
            term = None
            for kind in range(len(self.gates) - 1, -1, -1):
                master, kind_pins, function = self.gates[kind]
                arguments = {pin: f"i{gate}_{position}" for position, pin in enumerate(kind_pins)}
                arguments["0"] = zero
                body = smt_function(function, arguments)
                term = body if term is None else f"(ite {kind_is(gate, kind)} {body} {term})"
            lines.append(f"(define-fun g{gate} () (_ BitVec {width}) {term})")

        # Every gate but the last feeds a later one, and no kind is used
        # more often than free spares of it are in reach.
        for gate in range(count - 1):
            uses = [f"(= s{later}_{pin} (_ bv{len(literals) + gate} {select}))"
                    for later in range(gate + 1, count) for pin in range(self.pins)]
            lines.append(f"(assert (or {' '.join(uses)}))")
        for kind, limit in enumerate(limits):
            uses = " ".join(f"(ite {kind_is(gate, kind)} #x01 #x00)" for gate in range(count))
            lines.append(f"(assert (bvule (bvadd #x00 {uses}) (_ bv{min(limit, 255)} 8)))")
        lines.append(f"(assert (= (bvand (bvxor g{count - 1} {hexadecimal(value, width)}) "
                     f"{hexadecimal(care, width)}) {zero}))")
        names = [f"t{gate}" for gate in range(count)]
        names += [f"s{gate}_{pin}" for gate in range(count) for pin in range(self.pins)]
        lines.append("(check-sat)")
        lines.append(f"(get-value ({' '.join(names)}))")
        return "\n".join(lines) + "\n"

    def run(self, problem, count):
        literals, width, value, care, limits = problem
        result = subprocess.run(["z3", "-in", "-smt2"], input=self.script(literals, width, value, care, limits, count),
                                capture_output=True, text=True)
        answer = result.stdout
        if answer.startswith("(error") or not answer:
            raise SystemExit(f"eco spare map: Z3 failed: {(answer or result.stderr).strip()[:200]}")
        if not answer.startswith("sat"):
            return answer.split("\n", 1)[0]
        values = {name: int(number, 16 if base == "x" else 2)
                  for name, base, number in re.findall(r"\((\w+) #([xb])([0-9a-fA-F]+)\)", answer)}
        circuit = []
        for gate in range(count):
            kind = values[f"t{gate}"]
            inputs = []
            for pin in range(len(self.gates[kind][1])):
                source = values[f"s{gate}_{pin}"]
                inputs.append(("literal", source) if source < len(literals) else ("gate", source - len(literals)))
            circuit.append((kind, inputs))
        return circuit, ("gate", count - 1)

    def solve(self, problems, count):
        """Circuits of count gates by key, or the solver's word (unsat, unknown) where there is none."""
        keys = list(problems)
        with ThreadPoolExecutor(max_workers=self.threads) as pool:
            answers = list(pool.map(lambda key: self.run(problems[key], count), keys))
        return dict(zip(keys, answers))


# ==================================================================
# Spare cells and places
# ==================================================================

def spare_cluster(name):
    return name.split("_")[1]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


class Floor:
    """Centres of placed cells in microns, from the base DEF."""

    def __init__(self, path, sizes):
        with open(path) as handle:
            units = re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read(4096))
        scale = float(units.group(1)) if units else 1000.0
        self.centre = {}
        for name, (master, status, x, y, orientation) in components(path).items():
            if x is None:
                continue
            width, height = sizes.get(master, (0.0, 0.0))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centre[name.replace("\\", "")] = (x / scale + width / 2, y / scale + height / 2)

    @staticmethod
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def free_spares(base, names, cells):
    """Spare gates with no load by master, the tie net of each cluster and value, and the gate kinds."""
    spares = defaultdict(list)
    ties = {}
    for name in sorted(names):
        cell = base.cell(name)
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if cell.kind != "logic" or len(outputs) != 1:
            continue
        net = (base.instances[name].pins.get(outputs[0]) or [None])[0]
        if cell.functions[outputs[0]] in ("0", "1"):
            ties[(spare_cluster(name), int(cell.functions[outputs[0]]))] = net
        elif not base.loads.get(net):
            spares[cell.name].append(name)
    gates = []
    for master in sorted(spares):
        cell = cells[master]
        pins = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
        output = [pin for pin, direction in cell.directions.items() if direction == "output"][0]
        if pins and cell.functions[output] not in pins:
            gates.append((master, pins, cell.functions[output]))
    return spares, ties, gates


# ==================================================================
# Slots and their sites
# ==================================================================

class Slot:
    """One compare: its inputs, the cone's other inputs, and its gates."""

    def __init__(self, index, cone, new_cone, variables, others, gates, args):
        self.index = index
        self.cone = cone
        self.new_cone = new_cone
        self.variables = variables
        self.others = others
        self.gates = gates
        self.args = args

    def prepare(self):
        """Words of both cones over the slot's values, with the rest at 0 and at random."""
        stream = random.Random(self.args.seed + self.index)
        contexts = [{variable: 0 for variable in self.others}]
        while len(contexts) < SITE_CONTEXTS:
            contexts.append({variable: stream.getrandbits(1) for variable in self.others})
        self.space = Space(self.variables, contexts)
        self.words = self.space.words(set(self.variables) | set(self.others))
        self.base_value = self.cone.simulate(self.words, self.space.mask)
        self.new_value = self.new_cone.simulate(self.words, self.space.mask)

        # Buffered and inverted copies of the slot's inputs elsewhere in
        # the base serve as literals too, which spares the inputs' own
        # weak drivers a load.
        design = self.cone.design
        self.copies = {}
        frontier = [net for net in self.cone.sources if self.cone.variable(net) in self.variables]
        for depth in range(COPY_DEPTH):
            following = []
            for net in frontier:
                word = self.base_value.get(net, self.copies.get(net))
                for load, pin, index in design.loads.get(net, []):
                    cell = design.cell(load)
                    inputs = [name for name, direction in cell.directions.items() if direction == "input"]
                    if cell.kind != "logic" or len(inputs) != 1:
                        continue
                    for output, bits in design.instances[load].pins.items():
                        if cell.directions.get(output) != "output" or not bits or bits[0] in self.base_value:
                            continue
                        if bits[0] not in self.copies:
                            self.copies[bits[0]] = self.cone.functions[cell.name][output](
                                **{inputs[0]: word}, MASK=self.space.mask)
                            following.append(bits[0])
            frontier = following

    def required(self, forced=None, pins=None):
        """Value and care of a site over the slot's points, or None if no value serves."""
        mask = self.space.mask
        right = []
        for level in (0, mask):
            value = self.cone.simulate(self.words, mask, {net: level for net in forced or []},
                                       {pin: level for pin in pins or []})
            good = mask
            for register, net in self.cone.ends.items():
                good &= ~(value[net] ^ self.new_value[self.new_cone.ends[register]]) & mask
            right.append(good)
        if ~(right[0] | right[1]) & mask:
            return None
        merged_value = 0
        merged_care = 0
        blocks = zip(self.space.blocks(right[1] & ~right[0] & mask), self.space.blocks((right[0] ^ right[1]) & mask))
        for value, care in blocks:
            if (merged_value ^ value) & merged_care & care:
                return None
            merged_value |= value & care
            merged_care |= care
        return bools(merged_value, self.space.width), bools(merged_care, self.space.width)


def slot_of(name, pattern, width):
    match = pattern.fullmatch(name)
    return int(match.group(1)) // width if match else None


def find_slots(cone, new_cone, args):
    """Compares of the cone, each over one group of compared bits and the inputs that go with it."""
    pattern = re.compile(args.sources)
    variables = sorted({cone.variable(net) for net in cone.sources} | {new_cone.variable(net) for net in new_cone.sources})
    groups = sorted({slot_of(variable, pattern, args.width) for variable in variables} - {None})
    if not groups:
        raise SystemExit(f"eco spare map: no input of the cone matches {args.sources}")

    support = {net: {cone.variable(net)} for net in cone.sources}
    support.update({net: set() for net in cone.constants})
    for name in cone.order:
        inputs = set().union(*[support[net] for pin, net in cone.inputs(name)])
        for net in cone.outputs(name):
            support[net] = inputs

    slots = []
    for group in groups:
        gates = {name for name in cone.gates
                 if all({slot_of(variable, pattern, args.width) for variable in support[net]} - {None} == {group}
                        for net in cone.outputs(name))}
        slot_variables = sorted(set().union(*[support[net] for name in gates for net in cone.outputs(name)]))
        if len(slot_variables) > 20:
            raise SystemExit(f"eco spare map: slot {group} has {len(slot_variables)} inputs, too many to simulate")
        others = [variable for variable in variables if variable not in slot_variables]
        slots.append(Slot(group, cone, new_cone, slot_variables, others, gates, args))
    return slots, support


def fanout(cone, start_nets, start_gates):
    """Gates of the cone after the given nets and gates, and the nets they drive."""
    gates = set(start_gates)
    stack = list(start_gates) + [load for net in start_nets for load in cone.users[net]]
    while stack:
        name = stack.pop()
        gates.add(name)
        stack.extend(load for net in cone.outputs(name) for load in cone.users[net] if load not in gates)
    return gates, {net for name in gates for net in cone.outputs(name)}


def sites(cone, gates):
    """Pins, pin pairs and whole nets in the compare whose function may change."""
    found = []
    for name in sorted(gates):
        inputs = cone.inputs(name)
        by_net = defaultdict(list)
        for pin, net in inputs:
            by_net[net].append(pin)
        groups = {tuple(pins) for pins in by_net.values()} | {(pin,) for pin, net in inputs}
        groups |= set(itertools.combinations([pin for pin, net in inputs], 2))
        found.extend(("pins", name, pins) for pins in sorted(groups))
        found.extend(("net", name, (net,)) for net in cone.outputs(name))
    return found


def site_problems(slot, cone, base, support, slack, guard):
    """Sites whose new function some circuit over a few inputs can give, and the literals for it."""
    count = len(slot.variables)
    slot_nets = {net for gate in slot.gates for net in cone.outputs(gate)}
    candidates = []
    for kind, name, detail in sites(cone, slot.gates):
        if kind == "pins":
            changed_nets = fanout(cone, [], [name])[1]
            requirement = slot.required(pins=[(name, pin) for pin in detail])
            moved = len(detail)
        else:
            changed_nets = fanout(cone, [detail[0]], [])[1]
            requirement = slot.required(forced=[detail[0]])
            moved = len([load for load in base.loads.get(detail[0], []) if load[0] in cone.gates])
        if requirement is None or not requirement[1].any():
            continue

        # Every net that changes must stay inside the cone, so that
        # nothing else sees the new function.
        if any(load[0] not in cone.gates and load[0] not in cone.ends
               for net in changed_nets for load in base.loads.get(net, [])):
            continue
        kept, value, care = reduce_support(*requirement, count)
        if len(kept) > MAX_SUPPORT:
            continue

        # Literals: the inputs and nets of the compare that the site
        # leaves as they are, copies of the inputs, and the two ties. Of
        # nets with one function, the one with the most slack serves.
        chosen = {}
        for net in sorted(set(cone.sources) | slot_nets) + sorted(slot.copies):
            if net in changed_nets:
                continue
            if net in slot.copies:
                word = slot.copies[net]
            elif support[net] and support[net] <= set(slot.variables):
                word = slot.base_value[net]
            else:
                continue
            bits = bools(word & slot.space.block, slot.space.width)
            if not depends_only_on(bits, count, kept):
                continue
            function = table(project(bits, kept))
            if function not in chosen or slack.get(net, INFINITE) > slack.get(chosen[function], INFINITE):
                chosen[function] = net
        width = 1 << len(kept)

        # Nets with little slack are left out first, and come in only
        # where the others need more gates.
        loose = {function: net for function, net in chosen.items() if slack.get(net, INFINITE) >= guard}
        for literals in ({**loose}, chosen) if len(loose) < len(chosen) else (chosen,):
            functions = sorted(literals)
            names = [literals[function] for function in functions] + ["constant 0", "constant 1"]
            problem = (tuple(functions + [0, (1 << width) - 1]), width, table(value), table(care))
            candidates.append({"kind": kind, "gate": name, "detail": detail, "kept": kept, "names": names,
                               "problem": problem, "moved": moved, "tight": literals is chosen and len(loose) < len(chosen)})
    return candidates


# ==================================================================
# Circuits on spares
# ==================================================================

def map_slot(slot, candidates, synthesis, solutions, floor, spares, used, ties, gates, base, cone, args,
             least=0, reach=None):
    """Fewest spare gates for one of the slot's sites, then the nearest free spares for them."""
    reach = args.max_wire_um if reach is None else reach
    found = {}
    for position, candidate in enumerate(candidates):
        literals, width, value, care = candidate["problem"]
        for index, literal in enumerate(literals[:-2]):
            if not (literal ^ value) & care:
                found[position] = ([], ("literal", index))
                break

    # Gates of each kind are limited to the free spares in reach of the site.
    problems = {}
    for position, candidate in enumerate(candidates):
        site = floor.centre[candidate["gate"]]
        limits = tuple(len([spare for spare in spares[master] if spare not in used and spare in floor.centre
                            and floor.distance(floor.centre[spare], site) <= reach])
                       for master, pins, function in gates)
        problems[position] = candidate["problem"] + (limits,)
    def ask(count, positions):
        nonlocal undecided
        asked = {}
        for position in positions:
            if (problems[position], count) not in solutions:
                asked.setdefault(problems[position], position)
        answers = synthesis.solve({position: problems[position] for position in asked.values()}, count)
        for problem, position in asked.items():
            solutions[(problem, count)] = answers[position]
        answered = {}
        for position in positions:
            answer = solutions[(problems[position], count)]
            if isinstance(answer, tuple):
                answered[position] = answer
            elif answer != "unsat":
                undecided = True
        return answered

    def tight(position, circuit, root):
        names = candidates[position]["names"]
        sources = [source for kind, inputs in circuit for source in inputs] + [root]
        return any(source[0] == "literal" and args.slack.get(names[source[1]], INFINITE) < args.load_guard_ps
                   for source in sources)

    count = 0 if found else max(0, least - 1)
    undecided = False
    while not found and count < args.max_gates:
        count += 1
        found = ask(count, list(problems))

    fewest = count

    # Where every circuit of the fewest gates loads a net with little
    # slack, a few more gates may spare it.
    if found and all(tight(position, *answer) for position, answer in found.items()):
        loose = [position for position, candidate in enumerate(candidates) if not candidate["tight"]]
        for more in range(count + 1, min(count + args.tight_gates, args.max_gates) + 1):
            spared = {position: answer for position, answer in ask(more, loose).items() if not tight(position, *answer)}
            if spared:
                found = spared
                break

    best = None
    for position in sorted(found, key=lambda position: candidates[position]["moved"]):
        candidate = candidates[position]
        circuit, root = found[position]
        literal_count = len(candidate["problem"][0])
        plain = simplify(circuit, gates, (("literal", literal_count - 2), ("literal", literal_count - 1)))
        placed = assign(candidate, plain, root, cone, base, floor, spares, used, gates, args)
        if placed:
            circuit = plain
        else:
            placed = assign(candidate, circuit, root, cone, base, floor, spares, used, gates, args)
        score = (tight(position, circuit, root), len(circuit), placed["length"] if placed else 0.0)
        if placed and (best is None or score < best["score"]):
            best = dict(candidate, circuit=circuit, root=root, placed=placed, undecided=undecided, score=score,
                        fewest=fewest)
    return best


def site_loads(candidate, base, cone):
    if candidate["kind"] == "pins":
        return [candidate["gate"]]
    return sorted({load[0] for load in base.loads.get(candidate["detail"][0], []) if load[0] in cone.gates})


def net_points(base, floor, net):
    points = [floor.centre[load[0]] for load in base.loads.get(net, []) if load[0] in floor.centre]
    driver = base.driver.get(net)
    if driver and driver[0] in floor.centre:
        points.append(floor.centre[driver[0]])
    return points


def assign(candidate, circuit, root, cone, base, floor, spares, used, gates, args):
    """Nearest free spares within the wire limit, by the total span of the new wire."""
    site = floor.centre[candidate["gate"]]
    options = []
    for kind, inputs in circuit:
        free = [name for name in spares[gates[kind][0]] if name not in used and name in floor.centre]
        free.sort(key=lambda name: floor.distance(floor.centre[name], site))
        options.append(free[:CANDIDATES_PER_GATE])
    if any(not option for option in options):
        return None
    names = candidate["names"]
    loads = [floor.centre[load] for load in site_loads(candidate, base, cone)]
    best = None
    for choice in itertools.product(*options):
        if len(set(choice)) < len(choice):
            continue

        # Each new net spans its spare and its loads. A base net that
        # feeds a spare grows by the way from its nearest pin.
        points = defaultdict(list)
        for position, name in enumerate(choice):
            points[("gate", position)].append(floor.centre[name])
        points[root].extend(loads)
        growth = []
        for position, (kind, inputs) in enumerate(circuit):
            here = floor.centre[choice[position]]
            for source in inputs:
                if source[0] == "gate":
                    points[source].append(here)
                elif not names[source[1]].startswith("constant"):
                    growth.append((names[source[1]], min([floor.distance(here, point)
                                                          for point in net_points(base, floor, names[source[1]])]
                                                         or [0.0])))
        if root[0] == "literal":
            growth.extend((names[root[1]], min([floor.distance(load, point)
                                                for point in net_points(base, floor, names[root[1]])] or [0.0]))
                          for load in loads)
        spans = {key: span(value) for key, value in points.items() if key[0] == "gate"}
        if any(length > args.max_wire_um for length in list(spans.values()) + [way for net, way in growth]):
            continue

        # Wire added to a base net with little slack counts several
        # times over, since it slows every path through that net.
        length = sum(spans.values()) + sum(way * (TIGHT_WEIGHT if args.slack.get(net, INFINITE) < args.load_guard_ps
                                                  else 1.0) for net, way in growth)
        if best is None or length < best["length"]:
            best = {"spares": list(choice), "length": length, "spans": spans}
    return best


def wire(best, base, cone, ties, prefix, serial):
    """Pin edits as (instance, pin, old net, new net), and the nets to create."""
    circuit = best["circuit"]
    spares = best["placed"]["spares"]
    names = best["names"]
    edits = []
    outputs = []
    for position in range(len(circuit)):
        name = spares[position]
        output = [pin for pin, direction in base.cell(name).directions.items() if direction == "output"][0]
        outputs.append(f"{prefix}_net{serial + position}")
        edits.append((name, output, (base.instances[name].pins.get(output) or [""])[0], outputs[-1]))
    for position, (kind, inputs) in enumerate(circuit):
        name = spares[position]
        instance = base.instances[name]
        pins = sorted(pin for pin, direction in base.cell(name).directions.items() if direction == "input")
        for pin, source in zip(pins, inputs):
            if source[0] == "gate":
                target = outputs[source[1]]
            elif names[source[1]].startswith("constant"):
                target = ties.get((spare_cluster(name), int(names[source[1]][-1])))
                if target is None:
                    raise SystemExit(f"eco spare map: cluster {spare_cluster(name)} has no tie for {names[source[1]]}")
            else:
                target = names[source[1]]
            if target != instance.pins[pin][0]:
                edits.append((name, pin, instance.pins[pin][0], target))
    root = outputs[best["root"][1]] if best["root"][0] == "gate" else names[best["root"][1]]
    if best["kind"] == "pins":
        for pin in best["detail"]:
            edits.append((best["gate"], pin, base.instances[best["gate"]].pins[pin][0], root))
    else:
        for load, pin, index in base.loads.get(best["detail"][0], []):
            if load in cone.gates:
                edits.append((load, pin, best["detail"][0], root))
    return edits, outputs


def map_slots(slots, slot_sites, gates, floor, spares, ties, base, cone, args):
    """A circuit and its spares for every slot, in the order of slots that needs the least new wire.

    Slots take spares one after another, so every order is tried. The
    fewest gates of each slot with every spare free bound the search.
    """
    synthesis = Synthesis(gates, args.solver_effort, args.threads)
    solutions = {}
    least = []
    for slot, candidates in zip(slots, slot_sites):
        alone = map_slot(slot, candidates, synthesis, solutions, floor, spares, set(), ties, gates, base, cone, args,
                         reach=float("inf"))
        least.append(alone["fewest"] if alone else args.max_gates)
    best = None
    orders = itertools.permutations(range(len(slots))) if len(slots) <= 4 else [tuple(range(len(slots)))]
    for order in orders:
        used = set()
        chosen = {}
        for position in order:
            mapped = map_slot(slots[position], slot_sites[position], synthesis, solutions, floor, spares, used, ties,
                              gates, base, cone, args, least[position])
            if mapped is None:
                break
            used.update(mapped["placed"]["spares"])
            chosen[position] = mapped
        if len(chosen) < len(slots):
            continue
        score = (sum(len(mapped["circuit"]) for mapped in chosen.values()),
                 sum(mapped["placed"]["length"] for mapped in chosen.values()))
        if best is None or score < best[0]:
            best = (score, chosen)
    if best is None:
        raise SystemExit(f"eco spare map: no order of the slots finds spares within {args.max_wire_um} um "
                         f"and {args.max_gates} gates a slot")
    return [best[1][position] for position in range(len(slots))]


# ==================================================================
# Check
# ==================================================================

class Patched:
    """The base with the edits applied, in the interface of Design that Cone uses."""

    def __init__(self, base, connections):
        self.cells = base.cells
        self.instances = dict(base.instances)
        self.driver = dict(base.driver)
        for name in {edit[0] for edit in connections}:
            instance = base.instances.get(name)
            if instance is None:
                raise SystemExit(f"eco spare map: no instance {name} in the base")
            pins = {pin: list(bits) for pin, bits in instance.pins.items()}
            self.instances[name] = type(instance)(instance.master, name, pins)
        for name, pin, old, new in connections:
            present = (self.instances[name].pins.get(pin) or [""])[0]
            if present != old:
                raise SystemExit(f"eco spare map: {name}/{pin} is on '{present}', not on '{old}'")
            self.instances[name].pins[pin] = [new]
            if self.cell(name).directions.get(pin) == "output":
                self.driver[new] = (name, pin, 0)

    def cell(self, name):
        return self.cells[self.instances[name].master]


def boundaries(slot, design):
    """Values of the compared bits at which the registers' inputs change, the slot's other inputs at 1."""
    pattern = re.compile(slot.args.sources)
    positions = {}
    for variable in slot.variables:
        match = pattern.fullmatch(variable)
        if match:
            positions[variable] = int(match.group(1)) % slot.args.width
    space = Space(slot.variables, [{variable: 0 for variable in slot.others}])
    value = design.simulate(space.words(set(slot.variables) | set(slot.others)), space.mask)
    by_value = {}
    for point in range(space.width):
        if any(not point >> index & 1 for index, variable in enumerate(slot.variables) if variable not in positions):
            continue
        number = sum(1 << positions[variable] for index, variable in enumerate(slot.variables)
                     if variable in positions and point >> index & 1)
        by_value[number] = tuple(value[design.ends[register]] >> point & 1 for register in design.registers)
    return [number for number in sorted(by_value) if number - 1 in by_value and by_value[number] != by_value[number - 1]]


def check_contexts(slot, args, values_of_note):
    """Other inputs drawn at random, every second time with each other slot's bits next to a boundary.

    The first setting holds every other input at 0. The boundaries are
    those of the base and the new netlist; 0, 1 and the largest value
    join them.
    """
    stream = random.Random(args.seed)
    largest = (1 << args.width) - 1
    values = sorted({0, 1, largest} | {value + step for value in values_of_note for step in (-2, -1, 0, 1)
                                        if 0 <= value + step <= largest})
    pattern = re.compile(args.sources)
    groups = defaultdict(list)
    for variable in slot.others:
        match = pattern.fullmatch(variable)
        if match:
            groups[int(match.group(1)) // args.width].append((int(match.group(1)) % args.width, variable))
    contexts = [{variable: 0 for variable in slot.others}]
    while len(contexts) < args.check_contexts:
        context = {variable: stream.getrandbits(1) for variable in slot.others}
        if len(contexts) % 2 == 0:
            for bits in groups.values():
                value = stream.choice(values)
                for position, variable in bits:
                    context[variable] = value >> position & 1
        contexts.append(context)
    return contexts


def check_patch(base, cone, new_cone, slots, connections, functions, args):
    """Each slot at every value of its inputs under many settings of the rest, against the new netlist."""
    patched = Cone(Patched(base, connections), cone.registers, functions, set(args.hold))
    results = []
    for slot in slots:
        limits = (boundaries(slot, cone), boundaries(slot, new_cone))
        contexts = check_contexts(slot, args, limits[0] + limits[1])
        mismatches = 0
        changed = 0
        for start in range(0, len(contexts), CHECK_BATCH):
            space = Space(slot.variables, contexts[start:start + CHECK_BATCH])
            words = space.words(set(slot.variables) | set(slot.others))
            patched_value = patched.simulate(words, space.mask)
            new_value = new_cone.simulate(words, space.mask)
            base_value = cone.simulate(words, space.mask)
            wrong = 0
            differ = 0
            for register in cone.registers:
                wrong |= patched_value[patched.ends[register]] ^ new_value[new_cone.ends[register]]
                differ |= base_value[cone.ends[register]] ^ new_value[new_cone.ends[register]]
            mismatches += bin(wrong & space.mask).count("1")
            changed += bin(differ & space.mask).count("1")
        results.append({"slot": slot.index, "inputs": len(slot.variables), "contexts": len(contexts),
                        "points": len(contexts) << len(slot.variables), "mismatches": mismatches, "changed": changed,
                        "limits": limits + (boundaries(slot, patched),)})
    failures = sum(result["mismatches"] for result in results)
    for result in results:
        if result["mismatches"]:
            print(f"eco spare map: slot {result['slot']} differs from the new netlist at {result['mismatches']} "
                  f"of {result['points']} points")
    return {"results": results, "failures": failures,
            "summary": "check passed" if not failures else f"check FAILED at {failures} points"}


# ==================================================================
# Connections in Tcl
# ==================================================================

def write_tcl(path, nets, connections):
    with open(path, "w") as out:
        out.write(f"set eco_nets {{{' '.join(nets)}}}\n")
        out.write("set eco_connections {\n")
        for connection in connections:
            out.write("    {" + " ".join("{" + word + "}" for word in connection) + "}\n")
        out.write("}\n")


def read_tcl(path):
    with open(path) as handle:
        text = handle.read()
    nets = re.search(r"set eco_nets \{([^}]*)\}", text).group(1).split()
    connections = [tuple(words) for words in re.findall(r"\{\{([^}]*)\} \{([^}]*)\} \{([^}]*)\} \{([^}]*)\}\}", text)]
    return nets, connections


# ==================================================================
# Report
# ==================================================================

def short(variable):
    return re.sub(r"\$.*$", "", variable)


def write_report(path, slots, mapped, check, connections, base, cone, floor, gates, slack):
    nets = {edit[3] for edit in connections} | {edit[2] for edit in connections if edit[2]}
    with open(path, "w") as out:
        out.write(f"registers        {' '.join(short(name) for name in cone.registers)}\n")
        out.write(f"cone gates       {len(cone.gates)}\n")
        out.write(f"spare gates      {sum(len(best['circuit']) for best in mapped)}\n")
        out.write(f"pins reconnected {len(connections)}\n")
        out.write(f"nets touched     {len(nets)}\n\n")
        for slot, best in zip(slots, mapped):
            names_of = bit_names(slot)
            if best["kind"] == "pins":
                where = f"pins {', '.join(best['detail'])} of {best['gate']} ({base.instances[best['gate']].master})"
            else:
                where = f"loads in the cone of net {best['detail'][0]}"
            kept = [short(slot.variables[variable]) for variable in best["kept"]]
            if len(best["circuit"]) > best["fewest"]:
                fewest = f"{best['fewest']} would load a net under the load guard"
            else:
                fewest = "the fewest found" if best["undecided"] else "the fewest"
            out.write(f"slot {slot.index}: {len(slot.variables)} inputs\n")
            out.write(f"  site         {where}\n")
            out.write(f"  inputs       {', '.join(kept)}\n")
            out.write(f"  spare gates  {len(best['circuit'])} ({fewest})\n")
            for position, (kind, inputs) in enumerate(best["circuit"]):
                spare = best["placed"]["spares"][position]
                words = []
                for source in inputs:
                    net = best["names"][source[1]] if source[0] == "literal" else None
                    if net is None:
                        words.append(f"g{source[1]}")
                    elif net in slack:
                        words.append(f"{names_of.get(net, net)} [{slack[net]:.0f} ps]")
                    else:
                        words.append(names_of.get(net, net))
                master, pins, function = gates[kind]
                x, y = floor.centre[spare]
                out.write(f"    g{position:<3} {spare:<24} {master:<22} {x:7.2f} {y:7.2f}  "
                          f"{', '.join(f'{pin}={word}' for pin, word in zip(pins, words))}\n")
            root = best["root"]
            output = f"g{root[1]}" if root[0] == "gate" else best["names"][root[1]]
            spans = ", ".join(f"g{key[1]} {length:.1f}" for key, length in sorted(best["placed"]["spans"].items()))
            out.write(f"  output       {output}\n")
            out.write(f"  spans, um    {spans}\n\n")
        out.write("connections\n")
        for name, pin, old, new in connections:
            out.write(f"  {name}/{pin}: {old or '(open)'} -> {new}\n")
        out.write("\n")
        write_check(out, check)


def bit_names(slot):
    """Compared bits and their complements by the nets that carry them."""
    names = {}
    for net, (kind, register, pin) in slot.cone.sources.items():
        if kind != "register" or register not in slot.variables:
            continue
        word = slot.base_value[net] & slot.space.block
        bit = slot.space.pattern[register]
        names[net] = short(register) if word == bit else f"!{short(register)}" if word == bit ^ slot.space.block else net
    for net, word in list(slot.base_value.items()) + list(slot.copies.items()):
        if net in names or net in slot.cone.sources:
            continue
        word &= slot.space.block
        for register in slot.variables:
            bit = slot.space.pattern[register]
            if word == bit:
                names[net] = f"{net} ({short(register)})"
            elif word == bit ^ slot.space.block:
                names[net] = f"{net} (!{short(register)})"
    return names


def write_check(out, check):
    out.write("check against the netlist of the patched RTL\n")
    for result in check["results"]:
        limits = result["limits"]
        out.write(f"  slot {result['slot']}: {1 << result['inputs']} values of {result['inputs']} inputs x "
                  f"{result['contexts']} settings of the rest, {result['points']} points; {result['changed']} "
                  f"differ from the base, {result['mismatches']} from the new netlist\n")
        out.write(f"          the registers' inputs change at {limits[0]} in the base, {limits[1]} in the new "
                  f"netlist and {limits[2]} patched\n")
    out.write(f"{check['summary']}\n")


# ==================================================================
# Main
# ==================================================================

def read_slack(path):
    """Setup slack of each base net at its driver, in ps."""
    slack = {}
    if path:
        with open(path) as handle:
            for line in handle:
                net, late, margin = line.split()
                slack[net.replace("\\", "")] = float(margin)
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the routed base database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="pattern of the registers whose cone changes")
    parser.add_argument("--sources", required=True, help="regular expression of the compared bits, group 1 the index")
    parser.add_argument("--width", type=int, required=True, help="compared bits in each slot")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 (scan enable)")
    parser.add_argument("--max-wire-um", type=float, default=20.0, help="longest new net of a spare gate")
    parser.add_argument("--max-gates", type=int, default=7, help="most spare gates for one slot")
    parser.add_argument("--solver-effort", type=int, default=50000000, help="Z3 resource limit of one question")
    parser.add_argument("--arrival", help="latest arrival and setup slack of each base net, ps, from the base layout")
    parser.add_argument("--load-guard-ps", type=float, default=150.0, help="base slack below which a new load costs")
    parser.add_argument("--tight-gates", type=int, default=1, help="more gates allowed to spare such a net a load")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check-contexts", type=int, default=512, help="settings of the other inputs in the check")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", help="check these connections and map nothing")
    parser.add_argument("--out", help="Tcl file of the connections")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not args.check and not args.out:
        parser.error("--out is needed unless --check is given")

    cells = read_liberty(args.liberty)
    functions = compile_cells(cells)
    base = Design(read_netlists([args.base])[args.top], cells, "base")
    new = Design(read_netlists([args.new])[args.top], cells, "new")
    floor = Floor(args.def_file, lef_sizes(args.lef))

    registers = sorted(name for name in base.instances if fnmatch.fnmatchcase(name, args.registers))
    if not registers or sorted(name for name in new.instances if fnmatch.fnmatchcase(name, args.registers)) != registers:
        raise SystemExit(f"eco spare map: registers {args.registers} are missing or differ between the netlists")
    cone = Cone(base, registers, functions, set(args.hold))
    new_cone = Cone(new, registers, functions, set(args.hold))
    spare_names = {name for name in base.instances if fnmatch.fnmatchcase(name, args.spares)}
    if cone.gates & spare_names:
        raise SystemExit("eco spare map: the base cone already holds spare cells")
    slots, support = find_slots(cone, new_cone, args)

    # A file of connections from elsewhere is only checked.
    if args.check:
        nets, connections = read_tcl(args.check)
        check = check_patch(base, cone, new_cone, slots, connections, functions, args)
        with open(args.report, "w") as out:
            out.write(f"connections of {args.check}: {len(connections)}\n")
            write_check(out, check)
        print(f"eco spare map: {check['summary']}")
        sys.exit(1 if check["failures"] else 0)

    spares, ties, gates = free_spares(base, spare_names, cells)
    slack = read_slack(args.arrival)
    args.slack = slack
    slot_sites = []
    for slot in slots:
        slot.prepare()
        slot_sites.append(site_problems(slot, cone, base, support, slack, args.load_guard_ps))
    mapped = map_slots(slots, slot_sites, gates, floor, spares, ties, base, cone, args)

    connections = []
    nets = []
    for best in mapped:
        edits, outputs = wire(best, base, cone, ties, args.prefix, len(nets))
        connections.extend(edits)
        nets.extend(outputs)
    check = check_patch(base, cone, new_cone, slots, connections, functions, args)
    write_report(args.report, slots, mapped, check, connections, base, cone, floor, gates, slack)
    if check["failures"]:
        raise SystemExit(f"eco spare map: {check['summary']}")
    write_tcl(args.out, nets, connections)
    print(f"eco spare map: {len(slots)} slots, {sum(len(best['circuit']) for best in mapped)} spare gates, "
          f"{len(connections)} pins reconnected; {check['summary']}")


if __name__ == "__main__":
    main()
