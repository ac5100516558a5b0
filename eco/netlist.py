"""Gate netlists and their simulation"""

import gzip
import random
import re
from pathlib import Path

CONST0 = "1'b0"
CONST1 = "1'b1"


# Liberty

def read_text(path):
    path = str(path)
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def liberty_expression(text):
    """Turn a Liberty function into a Python expression on ints, with M the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            term = "(M ^ " + parse_unary() + ")"
        elif token == "(":
            term = parse_or()
            take()
        elif token == "0":
            term = "0"
        elif token == "1":
            term = "M"
        else:
            term = "v_" + token
        while peek() == "'":
            take()
            term = "(M ^ " + term + ")"
        return term

    return parse_or()


def liberty_tree(text):
    """Parse a Liberty function into a tree of ('var', pin), ('const', bit), ('not', x) and (operator, [terms])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group(operator, terms):
        return terms[0] if len(terms) == 1 else (operator, terms)

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return group("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return group("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return group("xor", terms)

    def parse_unary():
        token = take()
        if token == "!":
            term = ("not", parse_unary())
        elif token == "(":
            term = parse_or()
            take()
        elif token in ("0", "1"):
            term = ("const", int(token))
        else:
            term = ("var", token)
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    return parse_or()


class Cell:
    """A library cell: pin directions, output functions and its kind."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        self.next_state = None
        self.clock = None
        self.widths = {}

    def compile(self):
        self.trees = {pin: liberty_tree(text) for pin, text in self.functions.items()}
        if self.next_state:
            self.next_tree = liberty_tree(self.next_state)
        self.evaluate = {}
        for pin, text in self.functions.items():
            names = sorted(set(re.findall(r"v_(\w+)", liberty_expression(text))))
            expression = liberty_expression(text)
            source = f"lambda M, {', '.join('v_' + name for name in names)}: {expression}" if names \
                else f"lambda M: {expression}"
            self.evaluate[pin] = (names, eval(source))
        if self.next_state:
            expression = liberty_expression(self.next_state)
            names = sorted(set(re.findall(r"v_(\w+)", expression)))
            self.next_evaluate = (names, eval(f"lambda M, {', '.join('v_' + name for name in names)}: {expression}"))


def read_liberty(paths):
    """Read the cells of some Liberty files; the first file that names a cell wins."""
    cells = {}
    for path in paths:
        text = read_text(path)
        types = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                types[match.group(1)] = int(width.group(1))
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            if "clock_gating_integrated_cell" in body:
                cell.kind = "clock_gate"
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                cell.kind = "flop"
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3))
                cell.next_state = state.group(1)
                cell.clock = clock.group(1)
                cell.state = (flop.group(1), flop.group(2))
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin = group.group(2)
                rest = body[group.end():group.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                if not direction or "[" in pin:
                    continue
                if group.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*(\w+)", rest)
                    cell.widths[pin] = types.get(bus_type.group(1), 1) if bus_type else 1
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    cell.outputs.append(pin)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("timing")[0] if group.group(1) == "pin" else rest[:2000])
                    if function and cell.kind == "logic" and "block" not in cell.kind:
                        cell.functions[pin] = function.group(1)
            if cell.kind == "logic" and not cell.functions and cell.outputs:
                cell.kind = "macro"
            cell.inputs = list(dict.fromkeys(cell.inputs))
            cell.outputs = list(dict.fromkeys(cell.outputs))
            cell.compile()
            cells[name] = cell
    return cells


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Netlist:
    """A flat netlist: ports, instances with their pin nets, and net aliases."""

    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def read_verilog(path, cells):
    """Read a flat structural netlist of library cells."""
    tokens = list(tokenize(read_text(path)))
    netlist = Netlist()
    position = 0

    def expect(symbol):
        nonlocal position
        kind, value = tokens[position]
        if value != symbol:
            raise ValueError(f"{path}: expected {symbol} at token {position}, found {value}")
        position += 1

    def bits_of(name):
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def constant_bits(text):
        size, value = text.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [CONST1 if number >> bit & 1 else CONST0 for bit in range(int(size) - 1, -1, -1)]

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "number":
            position += 1
            return [CONST1 if value else CONST0]
        position += 1
        if tokens[position][1] == "[":
            high = tokens[position + 1][1]
            if tokens[position + 2][1] == ":":
                low = tokens[position + 3][1]
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{value}[{high}]"]
        return bits_of(value)

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            netlist.top = tokens[position + 1][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position][1] == "[":
                width = (tokens[position + 1][1], tokens[position + 3][1])
                position += 5
            while True:
                name = tokens[position][1]
                position += 1
                if width:
                    netlist.widths[name] = width
                if value == "input":
                    netlist.inputs.append(name)
                elif value == "output":
                    netlist.outputs.append(name)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif value == "endmodule":
            position += 1
        elif kind == "name":
            master = value
            name = tokens[position + 1][1]
            position += 2
            if tokens[position][1] == "#":
                raise ValueError(f"{path}: parameters on {name} are not read")
            expect("(")
            pins = {}
            cell = cells.get(master)
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = [] if tokens[position][1] == ")" else expression()
                expect(")")
                width = cell.widths.get(pin) if cell else None
                if width or len(bits) > 1:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif bits:
                    pins[pin] = bits[0]
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[name] = (master, pins)
        else:
            position += 1

    # Resolve aliases on every pin
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = netlist.root(net)
    return netlist


# Simulation

def register_name(instance):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return instance.split("$_")[0]


class Model:
    """A netlist bound to its cells, ready to simulate with bit-parallel words."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = {}
        self.clock_nets = set()
        self.build()

    def output_pins(self, master, pins):
        cell = self.cells[master]
        return [pin for pin in pins if pin in cell.outputs or pin.split("[")[0] in cell.outputs]

    def build(self):
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = {}
        for name in self.netlist.inputs:
            for bit in self.port_bits(name):
                self.sources[bit] = ("port", bit)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise ValueError(f"no library cell {master} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.driver[net] = (name, pin)
                    if cell.kind == "flop":
                        self.sources[net] = ("register", register_name(name), pin)
                    elif cell.kind == "macro":
                        self.sources[net] = ("macro", name, pin)
                    elif cell.kind == "clock_gate":
                        self.sources[net] = ("clock", name, pin)
                        self.clock_nets.add(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.kind == "flop":
                self.endpoints[("register", register_name(name))] = name
                for pin, net in pins.items():
                    if pin == cell.clock:
                        self.clock_nets.add(net)
            elif cell.kind == "clock_gate":
                self.endpoints[("clock_gate", name)] = name
            elif cell.kind == "macro":
                for pin in pins:
                    if pin.split("[")[0] in cell.inputs and pin != "clk":
                        self.endpoints[("macro", name, pin)] = name
        for name in self.netlist.outputs:
            for bit in self.port_bits(name):
                self.endpoints[("port", bit)] = None
        self.order = self.topological_order()

    def port_bits(self, name):
        width = self.netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def topological_order(self):
        """Order the logic cells so that each comes after the drivers of its inputs."""
        logic = [name for name, (master, pins) in self.netlist.instances.items()
                 if self.cells[master].kind == "logic"]
        waiting = {}
        users = {}
        for name in logic:
            master, pins = self.netlist.instances[name]
            count = 0
            for pin, net in pins.items():
                if pin in self.cells[master].inputs:
                    driver = self.driver.get(net)
                    if driver and self.cells[self.netlist.instances[driver[0]][0]].kind == "logic":
                        count += 1
                        users.setdefault(driver[0], []).append(name)
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            raise ValueError(f"combinational loop through {len(logic) - len(order)} cells")
        return order

    def simulate(self, words, overrides=None):
        """Value of every net: sources from words(key), held ports as given, logic in order."""
        mask = words.mask
        value = {CONST0: 0, CONST1: mask}
        for net, key in self.sources.items():
            if key[0] == "port" and key[1] in self.held:
                value[net] = mask if self.held[key[1]] else 0
            elif overrides and key in overrides:
                value[net] = overrides[key]
            else:
                value[net] = words(key)
        for name in self.order:
            self.evaluate(name, value, mask, words)
        return value

    def evaluate(self, name, value, mask, words):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        for pin, (names, function) in cell.evaluate.items():
            net = pins.get(pin)
            if net is None:
                continue
            arguments = []
            for input_pin in names:
                input_net = pins.get(input_pin)
                if input_net is None:
                    arguments.append(0)
                elif input_net in value:
                    arguments.append(value[input_net])
                else:
                    value[input_net] = words(("undriven", input_net))
                    arguments.append(value[input_net])
            value[net] = function(mask, *arguments)

    def endpoint_value(self, key, value, words):
        """Next state of a register, enable of a clock gate, or the value at a macro pin or port."""
        kind = key[0]
        mask = words.mask
        if kind == "port":
            net = self.netlist.root(key[1])
            return value.get(net, words(("undriven", net)))
        master, pins = self.netlist.instances[self.endpoints[key]]
        cell = self.cells[master]

        def pin_value(pin):
            net = pins.get(pin)
            if net is None:
                return 0
            return value.get(net, words(("undriven", net)))

        if kind == "register":
            names, function = cell.next_evaluate
            return function(mask, *[pin_value(pin) for pin in names])
        if kind == "clock_gate":
            return pin_value("ENA") | pin_value("SE")
        return pin_value(key[2])


class Words:
    """Random source words in groups of bias, seeded by each source's key."""

    BIASES = [(0, 0), (0, 0), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]

    def __init__(self, group_bits=512, seed=1):
        self.group_bits = group_bits
        self.seed = seed
        self.width = group_bits * len(self.BIASES)
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def __call__(self, key):
        word = self.cache.get(key)
        if word is None:
            generator = random.Random(f"{self.seed}:{key}")
            word = 0
            for index, (count, how) in enumerate(self.BIASES):
                part = generator.getrandbits(self.group_bits)
                for _ in range(max(count - 1, 0)):
                    other = generator.getrandbits(self.group_bits)
                    part = part & other if how == "and" else part | other
                word |= part << (index * self.group_bits)
            self.cache[key] = word
        return word
