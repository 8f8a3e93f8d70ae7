# ------------------------------------------------------------------
# netlist.py
# Reader of structural Verilog netlists
# ------------------------------------------------------------------
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def port_bits(self, port):
        high, low = self.widths.get(port, (None, None))
        if high is None:
            return [port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = read_module(tokens, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def read_module(tokens, position):
    module = Module(unescape(tokens[position]))
    position += 1
    while tokens[position] != ";":
        if tokens[position] not in "(),":
            module.ports.append(unescape(tokens[position]))
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        position += 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            read_declaration(module, statement)
        elif keyword in ("wire", "reg", "assign", "supply0", "supply1", "tri"):
            continue
        else:
            read_instance(module, statement)
    return module, position + 1


def read_declaration(module, statement):
    width = (None, None)
    names = statement[1:]
    if names and names[0] == "wire":
        names = names[1:]
    if names and names[0] == "[":
        width = (int(names[1]), int(names[3]))
        names = names[5:]
    for name in names:
        if name == ",":
            continue
        module.directions[unescape(name)] = statement[0]
        module.widths[unescape(name)] = width


def read_instance(module, statement):
    master = unescape(statement[0])
    position = 1
    if statement[position] == "#":
        raise ValueError(f"netlist: parameterized instance of {master} in {module.name}")
    name = unescape(statement[position])
    position += 2
    pins = {}
    while position < len(statement):
        if statement[position] != ".":
            position += 1
            continue
        pin = unescape(statement[position + 1])
        position += 3
        depth = 1
        expression = []
        while depth:
            token = statement[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
            position += 1
        pins[pin] = connection_bits(expression)
        position += 1
    module.instances.append(Instance(master, name, pins))


def connection_bits(expression):
    """Bits of a pin connection, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        for token in expression[1:-1]:
            if token == ",":
                bits.extend(connection_bits(part))
                part = []
            else:
                part.append(token)
        bits.extend(connection_bits(part))
        return bits
    name = unescape(expression[0])
    if len(expression) >= 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{expression[2]}]"]
    if len(expression) >= 6 and expression[1] == "[" and expression[3] == ":":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]

