#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py
# Functional patch from the base and resynthesized netlists
# ------------------------------------------------------------------

import argparse
import functools
import gzip
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import Instance, read_netlists  # noqa: E402

CONSTANTS = {"1'b0": 0, "1'b1": 1}
SEGMENTS = 8
SEGMENT_BITS = 1024
BIASES = ((1, False), (1, False), (3, False), (3, True), (6, False), (6, True))
MIN_COUNT = 64
MAX_SEEDS = 8
SLACK_GOAL_PS = 20.0
SITE_DEPTH = 6
RECIPES_PER_KIND = 8
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# ==================================================================
# Cell functions from Liberty
# ==================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.clock_gate = False

    @functools.cached_property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.state:
            return "register"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if not outputs:
            return "physical"
        if all(pin in self.functions for pin in outputs):
            return "logic"
        return "macro"


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "MASK", text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        group_depth = []
        for line in text.split("\n"):
            line = line.strip()
            match = re.match(r"(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?", line)
            if match and line.endswith("{"):
                group, name = match.groups()
                if group == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif group in ("pin", "bus") and cell is not None:
                    pin = name
                elif group == "ff" and cell is not None:
                    cell.state = [part.strip() for part in name.split(",")]
                group_depth.append(group)
                continue
            if line.endswith("{"):
                group_depth.append("other")
                continue
            if line.startswith("}"):
                if group_depth:
                    closed = group_depth.pop()
                    if closed in ("pin", "bus"):
                        pin = None
                continue
            if cell is None:
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not attribute:
                continue
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "direction" and pin is not None and pin not in cell.directions:
                cell.directions[pin] = value
            elif key == "clock" and value.strip() == "true" and pin is not None:
                cell.clock_pins.add(pin)
            elif key == "function" and pin is not None:
                cell.functions[pin] = value.strip()
            elif key == "next_state":
                cell.next_state = value.strip()
    return cells


def compile_function(function, inputs):
    expression = python_expression(function)
    return eval(f"lambda {', '.join(list(inputs) + ['MASK'])}: ({expression}) & MASK")


# ==================================================================
# Netlist graph
# ==================================================================

class Design:
    """Flat netlist with drivers, loads and a simulation order."""

    def __init__(self, module, cells, label):
        self.label = label
        self.module = module
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        for port in module.ports:
            bits = module.port_bits(port)
            if module.directions.get(port) == "input":
                self.inputs.extend(bits)
                for bit in bits:
                    self.driver[bit] = ("port", bit)
            elif module.directions.get(port) == "output":
                self.outputs.extend(bits)
        for instance in module.instances:
            cell = cells.get(instance.master)
            if cell is None and PHYSICAL.match(instance.master):
                continue
            if cell is None:
                raise SystemExit(f"eco patch: no Liberty cell {instance.master} ({label})")
            if cell.kind == "physical":
                continue
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (instance.name, pin, index)
                    elif direction == "input":
                        self.loads[bit].append((instance.name, pin, index))

    def cell(self, name):
        return self.cells[self.instances[name].master]

    def order(self):
        """Logic instances in an order where every input is computed first."""
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, instance in self.instances.items():
            if self.cell(name).kind != "logic":
                continue
            pending = 0
            for pin, bits in instance.pins.items():
                if self.cell(name).directions.get(pin) != "input":
                    continue
                for bit in bits:
                    source = self.driver.get(bit)
                    if source and source[0] != "port" and self.cell(source[0]).kind == "logic":
                        pending += 1
                        users[source[0]].append(name)
            waiting[name] = pending
            if pending == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(waiting):
            raise SystemExit(f"eco patch: combinational loop in the {self.label} netlist")
        return ordered


# ==================================================================
# Signatures
# ==================================================================

class Stimulus:
    """Random words for every source, shared by both netlists.

    Each seed gives several segments. In each segment every bus draws
    its own share of ones (1/2, 1/8, 7/8, 1/64 or 63/64), so that wide
    AND and OR terms toggle and one bus can be near zero while another
    is near its maximum.
    """

    def __init__(self, seeds):
        self.streams = [random.Random(seed) for seed in seeds]
        self.words = {}
        self.biases = {}
        self.bits = SEGMENTS * SEGMENT_BITS * len(seeds)
        self.mask = (1 << self.bits) - 1

    @staticmethod
    def bus(key):
        return tuple(re.sub(r"\[\d+\]", "", part) for part in key if isinstance(part, str))

    def segment(self, stream, stream_index, segment, bus):
        choice = self.biases.setdefault((stream_index, segment, bus), stream.choice(BIASES))
        terms, dense = choice
        word = stream.getrandbits(SEGMENT_BITS)
        for _ in range(terms - 1):
            if dense:
                word |= stream.getrandbits(SEGMENT_BITS)
            else:
                word &= stream.getrandbits(SEGMENT_BITS)
        return word

    def word(self, key):
        if key not in self.words:
            bus = self.bus(key)
            word = 0
            position = 0
            for stream_index, stream in enumerate(self.streams):
                for segment in range(SEGMENTS):
                    word |= self.segment(stream, stream_index, segment, bus) << position
                    position += SEGMENT_BITS
            self.words[key] = word
        return self.words[key]

    def telling(self, word):
        """A word with enough ones and zeros to stand for its function."""
        ones = bin(word).count("1")
        return MIN_COUNT <= ones <= self.bits - MIN_COUNT


def state_polarity(cell):
    """1 if the first state variable holds D, 0 if it holds its complement."""
    values = {pin: 0 for pin in cell.directions}
    values["D"] = 1
    probe = compile_function(cell.next_state, sorted(values))
    return probe(**values, MASK=1)


def simulate(design, stimulus, held, order, functions):
    mask = stimulus.mask
    value = {}
    for bit in design.inputs:
        value[bit] = 0 if bit in held else stimulus.word(("port", bit))
    for name, instance in design.instances.items():
        cell = design.cell(name)
        if cell.kind == "register":
            stored = stimulus.word(("register", name))
            holds_data = state_polarity(cell)
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) != "output":
                    continue
                variable = cell.functions.get(pin, "")
                direct = (variable == cell.state[0]) == bool(holds_data)
                for bit in bits:
                    value[bit] = stored if direct else stored ^ mask
        elif cell.kind in ("macro", "clock_gate"):
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        value[bit] = stimulus.word(("output", name, pin, len(bits) - 1 - index))
    for bit, constant in CONSTANTS.items():
        value[bit] = mask if constant else 0
    for name in order:
        evaluate(design, name, value, value, functions, mask)
    return value


def evaluate(design, name, inputs, outputs, functions, mask):
    """Outputs of one logic instance from the words of its inputs."""
    instance = design.instances[name]
    cell = design.cell(name)
    arguments = {}
    for pin, bits in instance.pins.items():
        if cell.directions.get(pin) == "input":
            arguments[pin] = inputs.get(bits[0], 0) if bits else 0
    for pin, bits in instance.pins.items():
        if cell.directions.get(pin) == "output" and bits:
            outputs[bits[0]] = functions[cell.name][pin](**arguments, MASK=mask)


def compile_cells(cells):
    functions = {}
    for name, cell in cells.items():
        if cell.kind != "logic":
            continue
        inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
        functions[name] = {pin: compile_function(function, inputs) for pin, function in cell.functions.items()
                           if cell.directions.get(pin) == "output"}
    return functions


def observation_points(design, ignored_ports, spare_pattern=None):
    """Every input that a register, clock gate or memory samples, and the output ports."""
    points = {}
    for name, instance in design.instances.items():
        if spare_pattern and re.match(spare_pattern, name):
            continue
        cell = design.cell(name)
        if cell.kind == "register":
            points[("register", name)] = instance.pins["D"][0]
        elif cell.kind == "clock_gate":
            points[("enable", name)] = instance.pins["ENA"][0]
        elif cell.kind == "macro":
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) == "input" and pin not in cell.clock_pins:
                    for index, bit in enumerate(bits):
                        points[("memory", name, pin, len(bits) - 1 - index)] = bit
    for bit in design.outputs:
        if not any(re.fullmatch(pattern, bit) for pattern in ignored_ports):
            points[("port", bit)] = bit
    return points


# ==================================================================
# Patch
# ==================================================================

class Patch:
    """Copies the changed cones of the new netlist into the base one.

    Each net of the new netlist is taken from the base netlist where a
    base net has its signature, from an inverter where a base net has
    the complement, or from a copy of its gate. The choice goes by the
    arrival that each gives at the slow corner, with a price in time for
    every added cell and for every new load on a base net with little
    slack. A late base net is then copied afresh from the registers where
    that is much faster, and a critical chain keeps its loads.
    """

    def __init__(self, base, new, base_value, new_value, stimulus, arrival, slack, args):
        self.base = base
        self.new = new
        self.base_value = base_value
        self.new_value = new_value
        self.prefix = args.prefix
        self.inverter = args.inverter
        self.gates = {"xor": args.xor_gate, "and": args.and_gate, "or": args.or_gate}
        self.arrival = arrival
        self.slack = slack
        self.load_guard_ps = args.load_guard_ps
        self.load_ps = args.load_ps
        self.gate_ps = args.gate_ps
        self.cell_ps = args.cell_ps
        self.mapped = {}
        self.plans = {}
        self.cells = []
        self.nets = []
        self.reused = 0
        self.inverted = 0
        self.stimulus = stimulus
        self.by_signature = defaultdict(list)
        for net, word in base_value.items():
            source = base.driver.get(net)
            if source is None or net in CONSTANTS:
                continue
            if source[0] != "port" and base.cell(source[0]).kind == "clock_gate":
                continue
            if stimulus.telling(word) or self.tied(base, net):
                self.by_signature[word].append(net)

    def exclude(self, nets):
        for word in list(self.by_signature):
            kept = [net for net in self.by_signature[word] if net not in nets]
            if kept:
                self.by_signature[word] = kept
            else:
                del self.by_signature[word]

    @staticmethod
    def tied(design, net):
        """A net of a tie cell, whose constant is known without simulation."""
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            return False
        cell = design.cell(source[0])
        return cell.kind == "logic" and cell.functions.get(source[1]) in ("0", "1")

    def cost(self, net):
        """Arrival, cells and load price of a net's plan, in ps."""
        arrival, cells, price, way = self.plan(net)
        return arrival + self.cell_ps * cells + price

    def load_price(self, net):
        """Price of one more load on a base net, which slows every path through it."""
        return self.load_ps if self.slack.get(net, 1e6) < self.load_guard_ps else 0.0

    def earliest(self, candidates):
        return min(candidates, key=lambda net: (self.arrival.get(net, 0.0) + self.load_price(net),
                                                len(self.base.loads[net]), net))

    def new_net(self):
        name = f"{self.prefix}_net{len(self.nets)}"
        self.nets.append(name)
        return name

    def gate_inputs(self, net):
        name, pin, index = self.new.driver[net]
        instance = self.new.instances[name]
        cell = self.new.cell(name)
        return instance, cell, [bits[0] for pin_name, bits in instance.pins.items()
                                if cell.directions.get(pin_name) == "input" and bits]

    def plan(self, net):
        """Arrival, added cells, price of loads on late base nets, and the way to make a new net."""
        if net in self.plans:
            return self.plans[net]
        if net in CONSTANTS:
            self.plans[net] = (0.0, 0, 0.0, ("constant", net))
            return self.plans[net]
        word = self.new_value[net]
        known = self.stimulus.telling(word) or self.tied(self.new, net)
        options = []
        if known and word in self.by_signature:
            base_net = self.earliest(self.by_signature[word])
            options.append((self.arrival.get(base_net, 0.0), 0, self.load_price(base_net), ("reuse", base_net)))
        complement = word ^ self.new.mask
        if known and complement in self.by_signature:
            base_net = self.earliest(self.by_signature[complement])
            options.append((self.arrival.get(base_net, 0.0) + self.gate_ps / 2, 1, self.load_price(base_net),
                            ("invert", base_net)))
        source = self.new.driver.get(net)
        if source is not None and source[0] != "port" and self.new.cell(source[0]).kind == "logic":
            instance, cell, inputs = self.gate_inputs(net)
            below = [self.plan(bit) for bit in inputs]
            arrival = max((plan[0] for plan in below), default=0.0) + self.gate_ps
            options.append((arrival, 1 + sum(plan[1] for plan in below), sum(plan[2] for plan in below),
                            ("copy", instance.name)))
        if not options:
            raise SystemExit(f"eco patch: {net} of the new netlist has no match in the base")
        self.plans[net] = min(options, key=lambda option: option[0] + self.cell_ps * option[1] + option[2])
        return self.plans[net]

    def make(self, base_net, recipe):
        """Net that carries a recipe of the rectification."""
        kind, new_net, inverted = recipe
        other = self.map(new_net)
        if kind == "copy":
            return other
        if inverted:
            output = self.new_net()
            self.cells.append((f"{self.prefix}_{len(self.cells)}", self.inverter, {"A": other, "Y": output}))
            self.inverted += 1
            other = output
        output = self.new_net()
        self.cells.append((f"{self.prefix}_{len(self.cells)}", self.gates[kind], {"A": base_net, "B": other, "Y": output}))
        return output

    def map(self, net):
        if net in self.mapped:
            return self.mapped[net]
        arrival, cells, price, (way, source) = self.plan(net)
        if way == "constant":
            return net
        if way == "reuse":
            self.reused += 1
            self.mapped[net] = source
            return source
        if way == "invert":
            self.inverted += 1
            output = self.new_net()
            self.cells.append((f"{self.prefix}_{len(self.cells)}", self.inverter, {"A": source, "Y": output}))
            self.mapped[net] = output
            return output
        # Outputs first, so a reconvergent cone finds this copy.
        instance = self.new.instances[source]
        cell = self.new.cell(source)
        connections = {}
        for pin_name, bits in instance.pins.items():
            if cell.directions.get(pin_name) == "output" and bits:
                connections[pin_name] = self.new_net()
                self.mapped[bits[0]] = connections[pin_name]
        for pin_name, bits in instance.pins.items():
            if cell.directions.get(pin_name) == "input":
                connections[pin_name] = self.map(bits[0])
        self.cells.append((f"{self.prefix}_{len(self.cells)}", instance.master, connections))
        return self.mapped[net]


def read_timing(path):
    """Latest arrival and setup slack of each base net, in ps."""
    arrival = {}
    slack = {}
    if path:
        with open(path) as handle:
            for line in handle:
                net, late, margin = line.split()
                arrival[net] = float(late)
                slack[net] = float(margin)
    return arrival, slack


class Rectification:
    """Base nets or pins that take the function of a new net.

    A site is a base net with all its loads, or one input pin of a gate
    near a changed point. Two searches pair sites with nets of the new
    netlist. Where both netlists agree at every changed point, a base
    net and the new net that replaces it agree as well, which pairs nets
    across the whole cone. Near the changed points, each site is also
    given 0 and 1 in turn, which tells the function it must take where
    that matters, and every new net with that function is a partner.
    Each pair is tried by simulation and counts if it mends changed
    points and breaks none. The pair that mends the most, then leaves
    the most slack, then adds the fewest cells, is taken, and the search
    runs again until every point is mended. A changed pin and its new
    net always form such a pair.
    """

    def __init__(self, base, new, base_value, new_value, base_points, new_points, stimulus, functions, planner, slack):
        self.planner = planner
        self.slack = slack
        self.base = base
        self.new = new
        self.value = dict(base_value)
        self.new_value = new_value
        self.base_points = base_points
        self.new_points = new_points
        self.stimulus = stimulus
        self.functions = functions
        self.pin_words = {}
        self.position = {name: index for index, name in enumerate(base.order())}
        self.point_of_net = defaultdict(list)
        for point, net in base_points.items():
            self.point_of_net[net].append(point)
        self.redriven = []
        self.affected = set()
        self.cones = {}

    def changed(self):
        return [point for point, net in self.new_points.items()
                if self.new_value[net] != self.value[self.base_points[point]]]

    @staticmethod
    def fan_in(design, nets, limit=None):
        """Nets before the given ones, with the number of gates between."""
        depth = {}
        frontier = list(nets)
        level = 0
        while frontier and (limit is None or level <= limit):
            following = []
            for net in frontier:
                if net in depth:
                    continue
                depth[net] = level
                source = design.driver.get(net)
                if source is None or source[0] == "port" or design.cell(source[0]).kind != "logic":
                    continue
                instance = design.instances[source[0]]
                cell = design.cell(source[0])
                following.extend(bits[0] for pin, bits in instance.pins.items()
                                 if cell.directions.get(pin) == "input" and bits)
            frontier = following
            level += 1
        return depth

    def logic_load(self, name):
        return self.base.cell(name).kind == "logic"

    def fan_out(self, starts):
        """Logic instances after the given ones, in simulation order, and the nets they drive."""
        key = tuple(sorted(starts))
        if key not in self.cones:
            self.cones[key] = self.trace(starts)
        instances, nets = self.cones[key]
        return instances, set(nets)

    def trace(self, starts):
        instances = set()
        nets = set()
        stack = list(starts)
        while stack:
            name = stack.pop()
            if name in instances:
                continue
            instances.add(name)
            for output, bits in self.base.instances[name].pins.items():
                if self.base.cell(name).directions.get(output) == "output" and bits:
                    nets.add(bits[0])
                    stack.extend(load for load, pin, index in self.base.loads.get(bits[0], [])
                                 if self.logic_load(load))
        return sorted(instances, key=self.position.get), nets

    def evaluate(self, name, overlay, pin_words):
        instance = self.base.instances[name]
        cell = self.base.cell(name)
        arguments = {}
        for pin, bits in instance.pins.items():
            if cell.directions.get(pin) == "input":
                if (name, pin) in pin_words:
                    arguments[pin] = pin_words[(name, pin)]
                elif bits[0] in overlay:
                    arguments[pin] = overlay[bits[0]]
                else:
                    arguments[pin] = self.value.get(bits[0], 0)
        for pin, bits in instance.pins.items():
            if cell.directions.get(pin) == "output" and bits:
                overlay[bits[0]] = self.functions[cell.name][pin](**arguments, MASK=self.stimulus.mask)

    def propagate(self, site, word):
        """Words of the nets after a site that takes word."""
        base_net, load = site
        overlay = {}
        pin_words = dict(self.pin_words)
        if load is None:
            overlay[base_net] = word
            starts = [name for name, pin, index in self.base.loads.get(base_net, []) if self.logic_load(name)]
        else:
            pin_words[load] = word
            starts = [load[0]]
        instances, nets = self.fan_out(starts)
        for name in instances:
            self.evaluate(name, overlay, pin_words)
        return overlay, nets

    def judge(self, overlay, changed):
        """Bits where every point after the site is right, and the points mended and broken."""
        right = self.stimulus.mask
        mended = 0
        broken = 0
        for net, words in overlay.items():
            for point in self.point_of_net.get(net, []):
                wanted = self.new_value[self.new_points[point]]
                right &= ~(words ^ wanted)
                if point in changed and words == wanted:
                    mended += 1
                elif point not in changed and words != wanted:
                    broken += 1
        return right, mended, broken

    def estimate(self, site, recipe):
        """Slack that a recipe leaves at the site, capped at the goal, and its cells."""
        kind, new_net, inverted = recipe
        arrival, cells, price, way = self.planner.plan(new_net)
        base_net, load = site
        if kind != "copy":
            arrival = max(arrival + (self.planner.gate_ps / 2 if inverted else 0.0),
                          self.planner.arrival.get(base_net, 0.0)) + self.planner.gate_ps
            cells += 1 + int(inverted)
        timed = base_net
        if load is not None:
            outputs = [bits[0] for pin, bits in self.base.instances[load[0]].pins.items()
                       if self.base.cell(load[0]).directions.get(pin) == "output" and bits]
            timed = outputs[0]
        required = self.planner.arrival.get(timed, 0.0) + self.slack.get(timed, 0.0)
        if load is not None:
            required -= self.planner.gate_ps
        left = required - arrival - price
        return min(left, SLACK_GOAL_PS), -cells, left

    def sites_near(self, changed):
        """Nets close before the changed points, each whole and pin by pin."""
        depth = self.fan_in(self.base, [self.base_points[point] for point in changed], SITE_DEPTH)
        sites = []
        for net in sorted(depth):
            source = self.base.driver.get(net)
            if source is None:
                continue
            loads = [(name, pin) for name, pin, index in self.base.loads.get(net, []) if self.logic_load(name)]
            if source[0] != "port" and self.logic_load(source[0]):
                sites.append((net, None))
            if len(loads) > 1:
                sites.extend((net, load) for load in loads)
        return sites

    def word(self, site, recipe):
        """Word that a recipe gives the site: a copy of a new net, or a gate of the site's net and a new net."""
        kind, new_net, inverted = recipe
        other = self.new_value[new_net] ^ (self.stimulus.mask if inverted else 0)
        if kind == "copy":
            return other
        base_net, load = site
        present = self.pin_words.get(load, self.value[base_net]) if load else self.value[base_net]
        return {"xor": present ^ other, "and": present & other, "or": present | other}[kind]

    def recipes(self, site, ones, care, new_cone):
        """Recipes that give a site the function it must take where that matters.

        Besides a new net of that function, the site's own net may be
        combined with a new net by one gate. That leaves the late base
        logic in place and adds only what the change needs, such as the
        carry of a rounding increment.
        """
        mask = self.stimulus.mask
        base_net, load = site
        present = self.pin_words.get(load, self.value[base_net]) if load else self.value[base_net]
        targets = [("copy", ones, care), ("xor", ones ^ present, care)]
        if not ones & ~present & care:
            targets.append(("and", ones & present & care, care & present))
        if not ~ones & present & care & mask:
            targets.append(("or", ones & ~present & care & mask, care & ~present & mask))
        found = []
        for kind, target, region in targets:
            if not region:
                continue
            matches = []
            for new_net in new_cone:
                word = self.new_value[new_net]
                if not (word ^ target) & region:
                    matches.append((kind, new_net, False))
                elif kind != "copy" and not (word ^ mask ^ target) & region:
                    matches.append((kind, new_net, True))
            matches.sort(key=lambda recipe: (self.planner.cost(recipe[1]), recipe[1]))
            found.extend(matches[:RECIPES_PER_KIND])
        return found

    def run(self):
        known = set(self.value.values())
        while True:
            changed = set(self.changed())
            if not changed:
                return
            new_cone = sorted(net for net in self.fan_in(self.new, [self.new_points[point] for point in changed])
                              if self.planner.tied(self.new, net) or (self.new.driver.get(net, ("port",))[0] != "port"
                                  and self.new.cell(self.new.driver[net][0]).kind == "logic"
                                  and self.stimulus.telling(self.new_value[net])))
            pairs = set()

            # Nets that agree where the netlists agree
            agree = self.stimulus.mask
            for point in changed:
                agree &= ~(self.new_value[self.new_points[point]] ^ self.value[self.base_points[point]])
            index = defaultdict(list)
            for net in self.fan_in(self.base, [self.base_points[point] for point in changed]):
                source = self.base.driver.get(net)
                if source is not None and source[0] != "port" and self.base.cell(source[0]).kind == "logic":
                    index[self.value[net] & agree].append(net)
            for new_net in new_cone:
                if self.new_value[new_net] in known:
                    continue
                for base_net in index.get(self.new_value[new_net] & agree, []):
                    pairs.add(((base_net, None), ("copy", new_net, False)))

            # Functions that sites near the points must take
            for site in self.sites_near(changed):
                low, _ = self.propagate(site, 0)
                high, _ = self.propagate(site, self.stimulus.mask)
                right_low, _, _ = self.judge(low, changed)
                right_high, _, _ = self.judge(high, changed)
                if right_low | right_high != self.stimulus.mask:
                    continue
                care = right_low ^ right_high
                ones = right_high & ~right_low
                if not care:
                    continue
                for recipe in self.recipes(site, ones, care, new_cone):
                    pairs.add((site, recipe))

            best = None
            for site, recipe in sorted(pairs, key=str):
                word = self.word(site, recipe)
                base_net, load = site
                if load is None and self.value[base_net] == word:
                    continue
                if base_net in self.base.outputs and load is None:
                    continue
                overlay, nets = self.propagate(site, word)
                right, mended, broken = self.judge(overlay, changed)
                if broken or not mended:
                    continue
                rank = (mended, *self.estimate(site, recipe), -len(nets), str(site), str(recipe))
                if best is None or rank > best[0]:
                    best = (rank, site, recipe, overlay, nets)
            if best is None:
                raise SystemExit(f"eco patch: no base net mends {sorted(changed)[:5]}")
            rank, site, recipe, overlay, nets = best
            base_net, load = site
            if load is not None:
                self.pin_words[load] = self.word(site, recipe)
            else:
                nets.add(base_net)
            self.value.update(overlay)
            self.redriven.append((base_net, load, recipe))
            self.affected |= nets


def dead_instances(base, rewires, added_cells, spare_pattern=None):
    """Base logic left without a load once the rewired pins leave their nets."""
    loads = {net: set(pins) for net, pins in base.loads.items()}
    for instance, pin, index, net, target in rewires:
        loads.get(net, set()).discard((instance, pin, index))
    for instance, pin, index, net, target in rewires:
        loads.setdefault(target, set()).add((instance, pin, index))
    for name, master, connections in added_cells:
        for pin, net in connections.items():
            if base.cells[master].directions.get(pin) == "input":
                loads.setdefault(net, set()).add((name, pin, 0))
    outputs = set(base.outputs)
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, instance in base.instances.items():
            if name in dead or base.cell(name).kind != "logic":
                continue
            if spare_pattern and re.match(spare_pattern, name):
                continue
            driven = [bits[0] for pin, bits in instance.pins.items()
                      if base.cell(name).directions.get(pin) == "output" and bits]
            if any(loads.get(net) or net in outputs for net in driven):
                continue
            dead.add(name)
            changed = True
            for pin, bits in instance.pins.items():
                if base.cell(name).directions.get(pin) == "input" and bits:
                    loads.get(bits[0], set()).discard((name, pin, 0))
    return dead


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def build_patch(base, new, base_points, new_points, base_value, new_value, stimulus, functions, args):
    """Changed sampling points, the copied cones, the rewired pins and the dead base cells."""
    changed = sorted(point for point, net in new_points.items()
                     if new_value[net] != base_value[base_points[point]])
    arrival, slack = read_timing(args.arrival)
    planner = Patch(base, new, base_value, new_value, stimulus, arrival, slack, args)
    rectification = Rectification(base, new, base_value, new_value, base_points, new_points, stimulus, functions,
                                  planner, slack)
    rectification.run()

    # The loads of each base net that changes move onto a copy of the
    # new net. Nets after it no longer keep their function, so the
    # copies take none of them.
    patch = Patch(base, new, base_value, new_value, stimulus, arrival, slack, args)
    patch.exclude(rectification.affected)
    rewires = []
    for base_net, load, recipe in rectification.redriven:
        target = patch.make(base_net, recipe)
        for instance, pin, index in base.loads[base_net]:
            if load is None or load == (instance, pin):
                rewires.append((instance, pin, index, base_net, target))
    dead = dead_instances(base, rewires, patch.cells, args.spares)
    return changed, rectification.redriven, patch, rewires, dead


def check_patch(args, cells, functions, new, new_points, patch, rewires, dead, seed):
    """Sampling points where the patched base and the new netlist differ on fresh words."""
    check = Stimulus([seed])
    module = read_netlists([args.base])[args.top]
    by_name = {instance.name: instance for instance in module.instances}
    for instance, pin, index, old_net, target in rewires:
        by_name[instance].pins[pin] = list(by_name[instance].pins[pin])
        by_name[instance].pins[pin][index] = target
    module.instances = [instance for instance in module.instances if instance.name not in dead]
    for name, master, connections in patch.cells:
        module.instances.append(Instance(master, name, {pin: [net] for pin, net in connections.items()}))
    patched = Design(module, cells, "patched")
    patched_value = simulate(patched, check, set(args.hold), patched.order(), functions)
    new_value = simulate(new, check, set(args.hold), new.order(), functions)
    patched_points = observation_points(patched, args.ignore_ports, args.spares)
    return [point for point, net in new_points.items() if new_value[net] != patched_value[patched_points[point]]]


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the routed base database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 (scan enable)")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--spares", help="pattern of the base's spare cells, which sample nothing of the function")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_L")
    parser.add_argument("--xor-gate", default="XOR2x2_ASAP7_75t_L")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--arrival", help="latest arrival and setup slack of each base net, ps, from the base layout")
    parser.add_argument("--gate-ps", type=float, default=30.0, help="delay of one copied gate")
    parser.add_argument("--cell-ps", type=float, default=10.0, help="arrival given up to save one added cell")
    parser.add_argument("--load-guard-ps", type=float, default=80.0, help="base slack below which a new load costs")
    parser.add_argument("--load-ps", type=float, default=40.0, help="price of a new load on such a net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    functions = compile_cells(cells)
    base = Design(read_netlists([args.base])[args.top], cells, "base")
    new = Design(read_netlists([args.new])[args.top], cells, "new")

    base_points = observation_points(base, args.ignore_ports, args.spares)
    new_points = observation_points(new, args.ignore_ports, args.spares)
    only_new = sorted(set(new_points) - set(base_points))
    only_base = sorted(set(base_points) - set(new_points))
    if only_new or only_base:
        listed = ", ".join(str(point) for point in (only_new + only_base)[:10])
        raise SystemExit(f"eco patch: {len(only_new)} new and {len(only_base)} removed sampling points, such as {listed}")

    # A patch that fails on fresh words is built again with those words
    # added, until two fresh sets in a row find no difference.
    seeds = [args.seed]
    fresh_seed = args.seed + 1000
    passed = 0
    while passed < 2:
        if len(seeds) > MAX_SEEDS:
            raise SystemExit(f"eco patch: {len(mismatches)} sampling points still differ after {MAX_SEEDS} seeds, "
                             f"such as {mismatches[:5]}")
        if passed == 0:
            stimulus = Stimulus(seeds)
            base_value = simulate(base, stimulus, set(args.hold), base.order(), functions)
            new_value = simulate(new, stimulus, set(args.hold), new.order(), functions)
            base.mask = new.mask = stimulus.mask
            changed, redriven, patch, rewires, dead = build_patch(base, new, base_points, new_points, base_value,
                                                                  new_value, stimulus, functions, args)
        mismatches = check_patch(args, cells, functions, new, new_points, patch, rewires, dead, fresh_seed)
        if mismatches:
            seeds.append(fresh_seed)
            passed = 0
        else:
            passed += 1
        fresh_seed += 1

    with open(args.out, "w") as out:
        out.write(f"set eco_nets {tcl_list(patch.nets)}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in patch.cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for instance, pin, index, old_net, target in rewires:
            width = len(base.instances[instance].pins[pin])
            terminal = pin if width == 1 else f"{pin}[{width - 1 - index}]"
            out.write(f"    {{{{{instance}}} {{{terminal}}} {{{old_net}}} {{{target}}}}}\n")
        out.write("}\n")
        out.write(f"set eco_dead {tcl_list(sorted(dead))}\n")

    masters = defaultdict(int)
    for name, master, connections in patch.cells:
        masters[master] += 1
    with open(args.report, "w") as report:
        report.write(f"sampling points changed  {len(changed)}\n")
        for point in changed:
            report.write(f"  {point[0]:<9} {' '.join(str(part) for part in point[1:])}\n")
        report.write(f"base nets given a new function  {len(redriven)}\n")
        for base_net, load, (kind, new_net, inverted) in redriven:
            where = f"{base_net} ({len(base.loads[base_net])} loads)" if load is None else f"{load[0]}/{load[1]} on {base_net}"
            other = f"{'not ' if inverted else ''}{new_net} of the new netlist"
            how = other if kind == "copy" else f"{base_net} {kind} {other}"
            report.write(f"  {where} takes {how}\n")
        report.write(f"cells copied             {len(patch.cells) - patch.inverted}\n")
        report.write(f"inverters added          {patch.inverted}\n")
        report.write(f"base nets reused         {patch.reused}\n")
        report.write(f"pins rewired             {len(rewires)}\n")
        report.write(f"base cells left dead     {len(dead)}\n")
        report.write("cells added by master\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:<28} {count}\n")
        report.write(f"seeds for signatures     {len(seeds)}\n")
        report.write(f"check on fresh words      all sampling points equal, two sets\n")
    print(f"eco patch: {len(changed)} points changed, {len(patch.cells)} cells added, "
          f"{len(rewires)} pins rewired, {len(dead)} cells dead")


if __name__ == "__main__":
    main()
