import argparse
import fnmatch
import hashlib
import itertools
import re
import subprocess
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&|^*+()])")
PREFIX = "sky130_fd_sc_hd__"
SIMULATION_WIDTH = 4096


class PatchError(Exception):
    pass


# boolean functions of Liberty, as trees of ("in", pin), ("const", v), ("not", t), ("and", a, b), ("or", a, b), ("xor", a, b)
def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"function '{text}': cannot read at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    place = [0]

    def peek():
        return tokens[place[0]] if place[0] < len(tokens) else None

    def take():
        place[0] += 1
        return tokens[place[0] - 1]

    def either():
        tree = exclusive()
        while peek() in ("|", "+"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = product()
        while peek() == "^":
            take()
            tree = ("xor", tree, product())
        return tree

    def product():
        tree = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            tree = ("and", tree, unary())
        return tree

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        tree = primary()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def primary():
        token = take()
        if token == "(":
            tree = either()
            if take() != ")":
                raise PatchError(f"function '{text}': unbalanced parentheses")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("in", token)

    tree = either()
    if peek() is not None:
        raise PatchError(f"function '{text}': trailing '{peek()}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "in":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.trees = {}
        self.tables = {}
        self.area = 0.0

    def role(self):
        if self.macro:
            return "macro"
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "register"
        if not self.outputs:
            return "passive"
        if any(not function for function in self.outputs.values()):
            raise PatchError(f"{self.name}: output without a function")
        self.prepare()
        if all(table in (0, (1 << (1 << len(self.inputs))) - 1) for table in self.tables.values()):
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1 and next(iter(self.tables.values())) == 0b10:
            return "buffer"
        return "logic"

    def prepare(self):
        if self.trees:
            return
        count = len(self.inputs)
        size = 1 << count
        mask = (1 << size) - 1
        columns = {}
        for index, pin in enumerate(self.inputs):
            column = 0
            for row in range(size):
                if (row >> index) & 1:
                    column |= 1 << row
            columns[pin] = column
        for pin, function in self.outputs.items():
            self.trees[pin] = parse_function(function)
            self.tables[pin] = evaluate(self.trees[pin], columns, mask)

    def tie_value(self, pin):
        return 1 if self.tables[pin] else 0

    def family(self):
        base = self.name[len(PREFIX):] if self.name.startswith(PREFIX) else self.name
        base = re.sub(r"_\d+$", "", base)
        return {"clkinv": "inv", "clkinvlp": "inv", "clkbuf": "buf"}.get(base, base)


def read_liberty(path, cells, macro):
    stack = []
    cell = None
    pin = None
    bus_types = {}
    type_name = None
    with open(path) as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if stack == ["library", "cell"]:
                    cell = Cell(name)
                    cell.macro = macro
                    cells[name] = cell
                elif kind == "type":
                    type_name = name
                    bus_types.setdefault(name, [0, 0])
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable", "memory") and cell is not None and len(stack) == 3:
                    cell.sequential = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    depth = len(stack)
                    if type_name is not None and stack and stack[-1] == "type" and key in ("bit_from", "bit_to"):
                        bus_types[type_name][0 if key == "bit_from" else 1] = int(value)
                    elif cell is not None and depth == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif cell is not None and depth == 2 and key == "area":
                        cell.area = float(value)
                    elif cell is not None and depth == 3 and stack[2] in ("pin", "bus") and pin is not None:
                        width = cell.buses.get(pin)
                        names = [pin] if width is None else [f"{pin}[{i}]" for i in bit_range(*width)]
                        if key == "bus_type":
                            cell.buses[pin] = bus_types[value]
                        elif key == "direction" and value == "input":
                            cell.inputs.extend(names)
                        elif key == "direction" and value == "output":
                            for name in names:
                                cell.outputs.setdefault(name, "")
                        elif key == "function" and pin in cell.outputs:
                            cell.outputs[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.update(names)
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            for _ in range(max(0, opened)):
                stack.append("")
            for _ in range(closed):
                if not stack:
                    raise PatchError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if kind == "type":
                    type_name = None


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        return [f"{name}[{i}]" for i in bit_range(*self.vectors[name])]


class Reader:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.path = path
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            token = self.next()
            if token != "module":
                raise PatchError(f"{path}: expected 'module', found '{token}'")
            module = self.module()
            self.modules[module.name] = module

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        seen = self.next()
        if seen != token:
            raise PatchError(f"{self.path}: expected '{token}', found '{seen}' at token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def module(self):
        module = Module(self.name(self.next()))
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.next()
                if token != ",":
                    module.ports.append(self.name(token))
            self.next()
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, self.name(token))

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.name(self.next())
            if width is not None:
                module.vectors[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            else:
                module.wires.append(name)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise PatchError(f"{self.path}: unexpected '{token}' in a declaration of {name}")

    def constant(self, token):
        size, value = token.split("'")
        value = value.lstrip("sS")
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].strip().replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise PatchError(f"{self.path}: unknown constant {token}")
        number = int(digits, radix)
        width = int(size) if size else 32
        return ["1'b1" if (number >> i) & 1 else "1'b0" for i in range(width - 1, -1, -1)]

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise PatchError(f"{self.path}: unexpected '{token}' in a concatenation")
        if "'" in token:
            return self.constant(token)
        name = self.name(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return [f"{name}[{i}]" for i in bit_range(msb, lsb)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.next(), 0)
        name = self.name(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.name(self.next())
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, pins))


class Design:
    """Flat view of a netlist: leaf instances with pins on numbered nets, 0 and 1 being the constants."""

    def __init__(self, path, top, cells):
        self.cells = cells
        self.modules = Reader(path).modules
        if top not in self.modules:
            raise PatchError(f"{path}: no module {top}")
        self.names = ["1'b0", "1'b1"]
        self.parent = [0, 1]
        self.instances = {}
        self.ports = {}
        self.elaborate(self.modules[top], "", {})
        nets = [self.find(net) for net in range(len(self.names))]
        self.instances = {name: (cell, {pin: nets[net] for pin, net in pins.items()})
                          for name, (cell, pins) in self.instances.items()}
        self.ports = {name: (direction, nets[net]) for name, (direction, net) in self.ports.items()}
        self.drivers = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.drive(net, ("port", name, None))
            else:
                self.loads.setdefault(net, []).append(("port", name, None))
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.drive(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def new_net(self, name):
        self.names.append(name)
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def drive(self, net, driver):
        if net in (0, 1):
            raise PatchError(f"{driver[1]}: drives a constant")
        if net in self.drivers:
            raise PatchError(f"net {self.names[net]} has two drivers: {self.drivers[net][1]} and {driver[1]}")
        self.drivers[net] = driver

    def elaborate(self, module, path, binding):
        local = dict(binding)
        local["1'b0"] = 0
        local["1'b1"] = 1
        for name in module.ports + module.wires:
            for bit in module.bits(name):
                if bit not in local:
                    local[bit] = self.new_net(path + bit)
        if not path:
            for name in module.ports:
                for bit in module.bits(name):
                    self.ports[bit] = (module.directions.get(name, "input"), local[bit])
        for left, right in module.assigns:
            a, b = self.find(local[left]), self.find(local[right])
            if a != b:
                if a in (0, 1):
                    a, b = b, a
                self.parent[a] = b
        for cell_name, name, pins in module.instances:
            full = path + name
            if cell_name in self.modules:
                child = self.modules[cell_name]
                child_binding = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise PatchError(f"{full}: {cell_name} has no port {pin}")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise PatchError(f"{full}: port {pin} of {cell_name} gets {len(bits)} bits")
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit] = local[bit]
                self.elaborate(child, full + "/", child_binding)
            elif cell_name in self.cells:
                cell = self.cells[cell_name]
                flat = {}
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    if pin in cell.inputs or pin in cell.outputs:
                        cell_bits = [pin]
                    elif pin in cell.buses:
                        cell_bits = [f"{pin}[{i}]" for i in bit_range(*cell.buses[pin])]
                    else:
                        cell_bits = []
                    if len(cell_bits) != len(bits):
                        raise PatchError(f"{full}: {cell_name} has no pin {pin} of {len(bits)} bits")
                    for cell_bit, bit in zip(cell_bits, bits):
                        if bit not in local:
                            raise PatchError(f"{full}: pin {pin} on undeclared net {bit}")
                        flat[cell_bit] = local[bit]
                if full in self.instances:
                    raise PatchError(f"instance {full} twice")
                self.instances[full] = (cell_name, flat)
            else:
                raise PatchError(f"{full}: cell {cell_name} is in no library and no module")

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def leaf_key(self, net):
        if net in (0, 1):
            return ("constant", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", self.names[net])
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        cell = self.cell(name)
        role = cell.role()
        if role == "tie":
            return ("constant", cell.tie_value(pin))
        if role in ("register", "clock_gate", "macro"):
            return ("leaf", name, pin)
        return None

    def order(self, starts, known=()):
        """Nets of the combinational cones behind the given nets, inputs before outputs, stopping at known nets."""
        done = set()
        result = []
        for start in starts:
            stack = [(start, False)]
            open_nets = set()
            while stack:
                net, expanded = stack.pop()
                if net in done or net in known:
                    continue
                if self.leaf_key(net) is not None:
                    done.add(net)
                    result.append(net)
                    continue
                _, name, _ = self.drivers[net]
                cell_name, pins = self.instances[name]
                if expanded:
                    open_nets.discard(net)
                    done.add(net)
                    result.append(net)
                    continue
                if net in open_nets:
                    raise PatchError(f"combinational loop through {name}")
                open_nets.add(net)
                stack.append((net, True))
                for pin in self.cells[cell_name].inputs:
                    if pin in pins and pins[pin] not in done and pins[pin] not in known:
                        stack.append((pins[pin], False))
        return result


class Canon:
    """Canonical and-xor graph: equal literals mean equal functions of the leaves."""

    def __init__(self):
        self.table = {("false",): 0}
        self.keys = [("false",)]
        self.templates = {}

    def node(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def leaf(self, key):
        return 2 * self.node(("leaf",) + tuple(key))

    def conjunction(self, literals):
        members = set()
        pending = list(literals)
        while pending:
            literal = pending.pop()
            if literal == 1:
                continue
            if literal == 0:
                return 0
            key = self.keys[literal >> 1]
            if not literal & 1 and key[0] == "and":
                pending.extend(key[1])
                continue
            members.add(literal)
        for literal in members:
            if literal ^ 1 in members:
                return 0
        if not members:
            return 1
        if len(members) == 1:
            return members.pop()
        return 2 * self.node(("and", tuple(sorted(members))))

    def parity(self, literals):
        polarity = 0
        members = set()
        pending = list(literals)
        while pending:
            literal = pending.pop()
            polarity ^= literal & 1
            literal &= ~1
            if literal == 0:
                continue
            key = self.keys[literal >> 1]
            if key[0] == "xor":
                pending.extend(key[1])
                continue
            members ^= {literal}
        if not members:
            return polarity
        if len(members) == 1:
            return members.pop() | polarity
        return 2 * self.node(("xor", tuple(sorted(members)))) | polarity

    def prime(self, table, literals):
        count = len(literals)
        size = 1 << count
        for index, literal in enumerate(literals):
            if literal & 1:
                table = swap_variable(table, index, count)
        order = sorted(range(count), key=lambda index: literals[index] & ~1)
        table = permute(table, order, count)
        polarity = table & 1
        if polarity:
            table ^= (1 << size) - 1
        return 2 * self.node(("prime", count, table, tuple(literals[index] & ~1 for index in order))) | polarity

    def function(self, table, literals):
        """Literal of the function given by a truth table over the literals, decomposed where possible."""
        count = len(literals)
        for index in reversed(range(count)):
            literal = literals[index]
            if literal in (0, 1):
                table = cofactor(table, index, count, literal)
            elif literal in literals[:index] or literal ^ 1 in literals[:index]:
                other = literals.index(literal) if literal in literals[:index] else literals.index(literal ^ 1)
                table = merge(table, index, other, count, literal != literals[other])
            else:
                continue
            table = project(table, [i for i in range(count) if i != index], count)
            literals = literals[:index] + literals[index + 1:]
            count -= 1
        key = (table, count)
        template = self.templates.get(key)
        if template is None:
            template = decompose(table, list(range(count)))
            self.templates[key] = template
        return self.instantiate(template, literals)

    def instantiate(self, template, literals):
        kind = template[0]
        if kind == "const":
            return template[1]
        if kind == "in":
            return literals[template[1]]
        if kind == "not":
            return self.instantiate(template[1], literals) ^ 1
        if kind == "and":
            return self.conjunction([self.instantiate(part, literals) for part in template[1]])
        if kind == "xor":
            return self.parity([self.instantiate(part, literals) for part in template[1]])
        return self.prime(template[1], [self.instantiate(part, literals) for part in template[2]])


def cofactor(table, index, count, value):
    """Truth table with variable index fixed at value, still over count variables."""
    size = 1 << count
    result = 0
    for row in range(size):
        source = row | (1 << index) if value else row & ~(1 << index)
        if (table >> source) & 1:
            result |= 1 << row
    return result


def merge(table, index, other, count, inverted):
    size = 1 << count
    result = 0
    for row in range(size):
        bit = (row >> other) & 1
        source = row | (1 << index) if bit ^ inverted else row & ~(1 << index)
        if (table >> source) & 1:
            result |= 1 << row
    return result


def swap_variable(table, index, count):
    size = 1 << count
    result = 0
    for row in range(size):
        if (table >> (row ^ (1 << index))) & 1:
            result |= 1 << row
    return result


def project(table, keep, count):
    """Truth table over the kept variables, the others at 0."""
    result = 0
    for row in range(1 << len(keep)):
        source = 0
        for position, index in enumerate(keep):
            if (row >> position) & 1:
                source |= 1 << index
        if (table >> source) & 1:
            result |= 1 << row
    return result


def permute(table, order, count):
    return project(table, order, count)


def exists(table, variables, count):
    for index in variables:
        table = cofactor(table, index, count, 0) | cofactor(table, index, count, 1)
    return table


def decompose(table, variables):
    """Template of a function over variables: and, xor and prime nodes of disjoint support."""
    count = len(variables)
    size = 1 << count
    full = (1 << size) - 1
    support = [index for index in range(count)
               if cofactor(table, index, count, 0) != cofactor(table, index, count, 1)]
    if not support:
        return ("const", 1 if table & 1 else 0)
    if len(support) < count:
        return decompose(project(table, support, count), [variables[index] for index in support])
    if count == 1:
        return ("in", variables[0]) if table == 0b10 else ("not", ("in", variables[0]))
    for inverted in (False, True):
        target = table ^ full if inverted else table
        for subset in range(1, 1 << (count - 1)):
            chosen = [index for index in range(count) if (subset >> index) & 1]
            rest = [index for index in range(count) if not (subset >> index) & 1]
            first = exists(target, rest, count)
            second = exists(target, chosen, count)
            if first & second == target:
                node = ("and", [decompose(project(first, chosen, count), [variables[i] for i in chosen]),
                                decompose(project(second, rest, count), [variables[i] for i in rest])])
                return ("not", node) if inverted else node
    for subset in range(1, 1 << (count - 1)):
        chosen = [index for index in range(count) if (subset >> index) & 1]
        rest = [index for index in range(count) if not (subset >> index) & 1]
        first = table
        for index in rest:
            first = cofactor(first, index, count, 0)
        second = table
        for index in chosen:
            second = cofactor(second, index, count, 0)
        base = full if table & 1 else 0
        if first ^ second ^ base == table:
            return ("xor", [decompose(project(first, chosen, count), [variables[i] for i in chosen]),
                            decompose(project(second ^ base, rest, count), [variables[i] for i in rest])])
    return ("prime", table, [("in", variable) for variable in variables])


class View:
    """Canonical literals and simulated values of the nets of one design."""

    def __init__(self, design, canon):
        self.design = design
        self.canon = canon
        self.literals = {}
        self.values = {}
        self.mask = (1 << SIMULATION_WIDTH) - 1

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] else 0
        digest = hashlib.sha256(repr(key).encode()).digest()
        value = int.from_bytes(digest, "little")
        while value.bit_length() < SIMULATION_WIDTH:
            digest = hashlib.sha256(digest).digest()
            value = (value << 256) | int.from_bytes(digest, "little")
        return value & self.mask

    def compute(self, starts):
        design = self.design
        for net in design.order([net for net in starts if net not in self.literals], self.literals):
            key = design.leaf_key(net)
            if key is not None:
                self.literals[net] = self.canon.leaf(key) if key[0] != "constant" else key[1]
                self.values[net] = self.leaf_value(key)
                continue
            _, name, pin = design.drivers[net]
            cell_name, pins = design.instances[name]
            cell = design.cells[cell_name]
            cell.prepare()
            inputs = [pins.get(input_pin) for input_pin in cell.inputs]
            if None in inputs:
                raise PatchError(f"{name}: input pin left open")
            self.literals[net] = self.canon.function(cell.tables[pin], [self.literals[i] for i in inputs])
            self.values[net] = evaluate(cell.trees[pin], dict(zip(cell.inputs, (self.values[i] for i in inputs))),
                                        self.mask)

    def support(self, net):
        design = self.design
        leaves = set()
        for member in design.order([net]):
            key = design.leaf_key(member)
            if key is not None and key[0] != "constant":
                leaves.add(key)
        return leaves


def smt(tree, symbols):
    kind = tree[0]
    if kind == "in":
        return symbols[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], symbols)})"
    return f"({kind} {smt(tree[1], symbols)} {smt(tree[2], symbols)})"


class Prover:
    """Equivalence of two nets by the SMT solver, over shared leaves and nets already proved equal."""

    def __init__(self, command, budget, timeout_ms):
        self.process = subprocess.Popen(command.split() + ["-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True)
        self.budget = budget
        self.send(f"(set-option :print-success false)\n(set-option :timeout {timeout_ms})\n")
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def encode(self, design, net, cut, side, lines, names, rectified=None):
        """Symbol of a net, defining its cone down to leaves and cut nets. Pins in rectified read a new
        gate in place of their net: (instance, pin) -> (cell, {cell pin: ("net", net) or ("leaf", key)})."""
        rectified = rectified or {}
        symbols = {}
        stack = [(net, False)]
        gates = 0
        while stack:
            current, expanded = stack.pop()
            if current in symbols:
                continue
            if isinstance(current, tuple) and current[0] == "leaf":
                symbols[current] = "l" + hashlib.sha1(repr(current[1]).encode()).hexdigest()[:16]
                names.add(symbols[current])
                continue
            if isinstance(current, tuple):
                cell, sources = rectified[current[1]]
                inputs = {pin: source[1] if source[0] == "net" else source for pin, source in sources.items()}
                tree = cell.trees[next(iter(cell.outputs))]
            else:
                if current in cut:
                    symbols[current] = f"c{cut[current]}"
                    names.add(symbols[current])
                    continue
                key = design.leaf_key(current)
                if key is not None:
                    if key[0] == "constant":
                        symbols[current] = "true" if key[1] else "false"
                    else:
                        symbols[current] = "l" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
                        names.add(symbols[current])
                    continue
                _, name, pin = design.drivers[current]
                cell_name, pins = design.instances[name]
                cell = design.cells[cell_name]
                tree = cell.trees[pin]
                inputs = {input_pin: ("rect", (name, input_pin)) if (name, input_pin) in rectified else pins[input_pin]
                          for input_pin in cell.inputs}
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs.values() if source not in symbols)
                continue
            gates += 1
            if gates > self.budget:
                return None
            symbol = f"{side}{len(symbols)}_{gates}"
            lines.append(f"(define-fun {symbol} () Bool {smt(tree, {pin: symbols[source] for pin, source in inputs.items()})})")
            symbols[current] = symbol
        return symbols[net]

    def prove(self, pairs, rectified):
        """Whether every (new net, layout net) pair is equal once the rectified pins read their new gates."""
        for new_net, layout_net in pairs:
            lines = []
            names = set()
            first = self.encode(self.new, new_net, {}, "n", lines, names)
            second = self.encode(self.layout, layout_net, {}, "m", lines, names, rectified)
            if first is None or second is None or not self.query(lines, names, f"(not (= {first} {second}))"):
                return False
        return True

    def query(self, lines, names, assertion):
        text = ["(push)"] + [f"(declare-const {name} Bool)" for name in sorted(names)] + lines
        text += [f"(assert {assertion})", "(check-sat)", "(pop)", ""]
        self.send("\n".join(text))
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.refuted += 1
        elif answer == "unknown":
            self.undecided += 1
        else:
            raise PatchError(f"solver: unexpected answer '{answer}'")
        return False

    def equal(self, new, new_net, new_cut, layout, layout_net, layout_cut, inverted):
        lines = []
        names = set()
        first = self.encode(new, new_net, new_cut, "n", lines, names)
        if first is None:
            return False
        second = self.encode(layout, layout_net, layout_cut, "m", lines, names)
        if second is None:
            return False
        if inverted:
            second = f"(not {second})"
        return self.query(lines, names, f"(not (= {first} {second}))")


class Patch:
    def __init__(self, args):
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells, False)
        for path in args.macro_liberty:
            read_liberty(path, cells, True)
        self.cells = cells
        self.tag = args.tag
        self.spare_pattern = re.compile(args.spare_pattern)
        self.ignored_ports = set(args.ignore_port)
        self.forced = [re.compile(pattern) for pattern in args.changed]
        self.layout = Design(args.layout, args.top, cells)
        self.new = Design(args.new, args.top, cells)
        canon = Canon()
        self.layout_view = View(self.layout, canon)
        self.new_view = View(self.new, canon)
        self.prover = Prover(args.solver, args.budget, args.timeout_ms)
        self.prover.new = self.new
        self.prover.layout = self.layout
        self.rectified = {}
        self.rectifications = []
        self.patched = {}
        self.modified = set()
        self.index_library(args.dont_use)
        self.lines = []
        self.resolved = {}
        self.new_cut = {}
        self.layout_cut = {}
        self.gates = {}
        self.reused = 0
        self.by_simulation = []
        self.checked = 0

    def endpoints(self, design):
        found = {}
        for name, (cell_name, pins) in design.instances.items():
            cell = self.cells[cell_name]
            if cell.role() not in ("register", "clock_gate", "macro") or self.spare_pattern.match(name):
                continue
            found[name] = (cell, {pin: net for pin, net in pins.items() if pin in cell.inputs})
        for name, (direction, net) in design.ports.items():
            if direction == "output" and name.split("[")[0] not in self.ignored_ports:
                found["port:" + name] = (None, {"": net})
        return found

    def index_layout(self):
        """Layout nets by literal and by simulated value, each with the driver pin or port that carries it."""
        layout = self.layout
        nets = []
        for net, (kind, name, pin) in layout.drivers.items():
            if kind == "cell":
                if self.spare_pattern.match(name):
                    continue
                if layout.cell(name).role() in ("buffer", "tie"):
                    continue
            nets.append(net)
        self.layout_view.compute(nets)
        self.by_literal = {}
        self.by_value = {}
        for net in nets:
            literal = self.layout_view.literals[net]
            if literal in (0, 1):
                continue
            if literal not in self.by_literal or layout.drivers[net][0] == "port":
                self.by_literal[literal] = net
            self.by_value.setdefault(self.layout_view.values[net], []).append(net)

    def layout_reference(self, net):
        kind, name, pin = self.layout.drivers[net]
        return ("port", name) if kind == "port" else ("driver", name, pin)

    def net_name(self, net):
        return self.instance_name(self.new.names[net])

    def instance_name(self, name):
        head, _, leaf = name.rpartition("/")
        leaf = re.sub(r"[\[\]$]", "_", leaf)
        return f"{head}/{self.tag}_{leaf}" if head else f"{self.tag}_{leaf}"

    def register_net(self, name, pin):
        return self.instance_name(name) + "_" + pin

    def take(self, net, layout_net, inverted):
        self.resolved[net] = ("inverted" if inverted else "layout", layout_net)
        if not inverted:
            number = self.layout_cut.setdefault(layout_net, len(self.layout_cut))
            self.new_cut[net] = number

    def existing(self, net):
        """Resolve a net of the new netlist to a layout signal, if the layout has one."""
        literal = self.new_view.literals[net]
        if literal in (0, 1):
            self.resolved[net] = ("tie", literal)
            return True
        key = self.new.leaf_key(net)
        if key is not None and key[0] == "leaf" and key[1] in self.created:
            self.resolved[net] = ("register", key[1], key[2])
            return True
        for inverted in (0, 1):
            layout_net = self.by_literal.get(literal ^ inverted)
            if layout_net is not None:
                self.reused += 1
                self.take(net, layout_net, inverted)
                return True
        if key is not None:
            raise PatchError(f"no layout signal for {self.new.names[net]} ({' '.join(map(str, key))})")
        return self.proved_equal(net)

    def proved_equal(self, net):
        """Resolve a net to a layout net of the same simulated value, once the solver proves them equal."""
        value = self.new_view.values[net]
        for inverted in (0, 1):
            for layout_net in self.by_value.get(value ^ (self.new_view.mask if inverted else 0), [])[:4]:
                if self.prover.equal(self.new, net, self.new_cut, self.layout, layout_net, self.layout_cut, inverted):
                    self.reused += 1
                    self.take(net, layout_net, inverted)
                    return True
        return False

    def resolve(self, net):
        """Layout signals for the cone of a net of the new netlist, and the gates that the layout lacks."""
        new = self.new
        self.new_view.compute([net])
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.resolved:
                continue
            if not expanded:
                if self.existing(current):
                    continue
                _, name, _ = new.drivers[current]
                cell_name, pins = new.instances[name]
                stack.append((current, True))
                stack.extend((pins[input_pin], False) for input_pin in self.cells[cell_name].inputs
                             if pins[input_pin] not in self.resolved)
                continue
            _, name, pin = new.drivers[current]
            cell_name, pins = new.instances[name]
            cell = self.cells[cell_name]
            if cell.role() == "buffer":
                self.resolved[current] = self.resolved[pins[cell.inputs[0]]]
                continue
            if self.proved_equal(current):
                continue
            self.gates[name] = (cell_name, pins)
            for output_pin, output_net in pins.items():
                if output_pin in cell.outputs:
                    self.resolved[output_net] = ("gate", name, output_pin)

    def emit(self, net, emitted):
        """Patch lines for the gates behind a resolved net; returns the reference that the net becomes."""
        order = [net]
        while order:
            current = order[-1]
            kind = self.resolved[current]
            if kind[0] != "gate" or kind[1] in emitted:
                order.pop()
                continue
            cell_name, pins = self.gates[kind[1]]
            cell = self.cells[cell_name]
            waiting = [pins[pin] for pin in cell.inputs if self.resolved[pins[pin]][0] == "gate"
                       and self.resolved[pins[pin]][1] not in emitted]
            if waiting:
                order.extend(waiting)
                continue
            instance = self.instance_name(kind[1])
            emitted[kind[1]] = instance
            master, connections = self.remap(cell_name, pins)
            self.lines.append(f"cell {instance} {master} {self.cells[master].family()}")
            self.added.append((instance, master))
            for pin, (source_net, inverted) in connections.items():
                if inverted:
                    source = " ".join(self.layout_reference(source_net))
                else:
                    source = self.text(source_net, emitted)
                self.lines.append(f"connect {instance} {pin} {source}")
            for pin, output_net in pins.items():
                if pin in cell.outputs:
                    output = pin if master == cell_name else next(iter(self.cells[master].outputs))
                    self.lines.append(f"net {self.net_name(output_net)}")
                    self.lines.append(f"connect {instance} {output} new {self.net_name(output_net)}")
            order.pop()
        return self.text(net, emitted)

    def remap(self, cell_name, pins):
        """A cell that takes the inverted layout signals of a gate as they are, so that no inverter is needed."""
        cell = self.cells[cell_name]
        inverted = [pin for pin in cell.inputs if self.resolved[pins[pin]][0] == "inverted"]
        plain = {pin: (pins[pin], False) for pin in cell.inputs}
        if not inverted or len(cell.outputs) != 1:
            return cell_name, plain
        cell.prepare()
        count = len(cell.inputs)
        table = next(iter(cell.tables.values()))
        for pin in inverted:
            table = swap_variable(table, cell.inputs.index(pin), count)
        match = self.library.get((count, table))
        if match is None:
            return cell_name, plain
        other_name, order = match
        other = self.cells[other_name]
        connections = {}
        for position, source in enumerate(cell.inputs):
            net = self.resolved[pins[source]][1] if source in inverted else pins[source]
            connections[other.inputs[order[position]]] = (net, source in inverted)
        return other_name, connections

    def index_library(self, dont_use):
        """Single-output cells by truth table, for each order of their inputs, the smallest first."""
        self.library = {}
        patterns = [re.compile(fnmatch.translate(pattern)) for pattern in dont_use]
        for cell in sorted(self.cells.values(), key=lambda cell: (cell.area, cell.name)):
            if cell.macro or any(pattern.match(cell.name) for pattern in patterns) or cell.role() != "logic":
                continue
            if len(cell.outputs) != 1 or len(cell.inputs) > 5:
                continue
            table = next(iter(cell.tables.values()))
            count = len(cell.inputs)
            for order in itertools.permutations(range(count)):
                key = (count, permute(table, list(order), count))
                self.library.setdefault(key, (cell.name, order))

    def text(self, net, emitted):
        kind = self.resolved[net]
        if kind[0] == "tie":
            return f"tie {kind[1]}"
        if kind[0] == "register":
            return f"new {self.register_net(kind[1], kind[2])}"
        if kind[0] == "gate":
            cell_name, pins = self.gates[kind[1]]
            return f"new {self.net_name(pins[kind[2]])}"
        if kind[0] == "layout":
            return " ".join(self.layout_reference(kind[1]))
        layout_net = kind[1]
        if layout_net not in self.inverters:
            kind_, name, pin = self.layout.drivers[layout_net]
            instance = self.instance_name(name if kind_ == "cell" else name.replace("[", "_").replace("]", "_")) + "_inv"
            self.inverters[layout_net] = instance
            self.lines.append(f"cell {instance} {PREFIX}inv_1 inv")
            self.lines.append(f"connect {instance} A {' '.join(self.layout_reference(layout_net))}")
            self.lines.append(f"net {instance}_y")
            self.lines.append(f"connect {instance} Y new {instance}_y")
            self.added.append((instance, f"{PREFIX}inv_1"))
        return f"new {self.inverters[layout_net]}_y"

    def base_value(self, net, patched):
        if net in patched:
            return patched[net]
        self.layout_view.compute([net])
        return self.layout_view.values[net]

    def forward(self, forced, patched, limit=None):
        """Layout values behind forced pins {(instance, pin): value}, and the endpoint pins that they reach."""
        layout = self.layout
        affected = set()
        endpoints = set()
        queue = []

        def reach(name):
            cell = layout.cell(name)
            for pin, net in layout.instances[name][1].items():
                if pin in cell.outputs and net not in affected:
                    affected.add(net)
                    queue.append(net)

        for name, pin in forced:
            if layout.cell(name).role() in ("logic", "buffer"):
                reach(name)
            else:
                endpoints.add((name, pin))
        while queue:
            net = queue.pop()
            if limit is not None and len(affected) > limit:
                return None, None
            for kind, name, pin in layout.loads.get(net, []):
                if kind == "port":
                    if name.split("[")[0] not in self.ignored_ports:
                        endpoints.add(("port:" + name, ""))
                    continue
                cell = layout.cell(name)
                if cell.role() in ("logic", "buffer"):
                    reach(name)
                elif cell.role() in ("register", "clock_gate", "macro") and pin not in cell.clocks:
                    endpoints.add((name, pin))
        order = []
        done = set()
        for start in affected:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                _, name, _ = layout.drivers[net]
                pins = layout.instances[name][1]
                stack.extend((pins[pin], False) for pin in layout.cell(name).inputs
                             if pins[pin] in affected and pins[pin] not in done)
        values = {}
        for net in order:
            _, name, pin = layout.drivers[net]
            cell_name, pins = layout.instances[name]
            cell = self.cells[cell_name]
            inputs = {}
            for input_pin in cell.inputs:
                source = pins[input_pin]
                if (name, input_pin) in forced:
                    inputs[input_pin] = forced[(name, input_pin)]
                elif source in values:
                    inputs[input_pin] = values[source]
                else:
                    inputs[input_pin] = self.base_value(source, patched)
            values[net] = evaluate(cell.trees[pin], inputs, self.new_view.mask)
        return values, endpoints

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        if name.startswith("port:"):
            return self.layout.ports[name[len("port:"):]][1]
        return self.layout.instances[name][1][pin]

    def endpoint_value(self, endpoint, forced, values, patched):
        if endpoint in forced:
            return forced[endpoint]
        net = self.endpoint_net(endpoint)
        return values[net] if net in values else self.base_value(net, patched)

    def target(self, endpoint):
        name, pin = endpoint
        if name.startswith("port:"):
            net = self.new.ports[name[len("port:"):]][1]
        elif name in self.new.instances and pin in self.new.instances[name][1]:
            net = self.new.instances[name][1][pin]
        else:
            return None
        self.new_view.compute([net])
        return net

    def candidates(self, endpoint, depth_limit=8, gate_limit=300):
        """Gate input pins in the layout cone of an endpoint, nearest first, the endpoint pin itself leading."""
        layout = self.layout
        found = [endpoint] if not endpoint[0].startswith("port:") else []
        seen = set()
        level = [self.endpoint_net(endpoint)]
        for depth in range(depth_limit):
            following = []
            for net in level:
                driver = layout.drivers.get(net)
                if driver is None or driver[0] != "cell" or driver[1] in seen:
                    continue
                name = driver[1]
                cell = layout.cell(name)
                if cell.role() not in ("logic", "buffer") or self.spare_pattern.match(name):
                    continue
                seen.add(name)
                for pin in cell.inputs:
                    found.append((name, pin))
                    following.append(layout.instances[name][1][pin])
                if len(seen) > gate_limit:
                    return found
            level = following
        return found

    def signals(self, endpoint, pin_net, gate):
        """Signals that a one-gate rectification may read, each as (source, value)."""
        layout = self.layout
        found = []
        seen_values = set()

        def add(source, value):
            if value in (0, self.new_view.mask) or value in seen_values or len(found) >= 24:
                return
            seen_values.add(value)
            found.append((source, value))

        add(("net", pin_net), self.base_value(pin_net, self.patched))
        if gate is not None:
            cell = layout.cell(gate)
            for pin in cell.inputs:
                net = layout.instances[gate][1][pin]
                add(("net", net), self.base_value(net, self.patched))
        new_net = self.target(endpoint)
        for key in sorted(self.new_view.support(new_net)):
            if key[0] == "leaf" and key[1] in self.created:
                add(("leaf", key), self.new_view.leaf_value(key))
            elif key[0] == "leaf" and key[1] in layout.instances and key[2] in layout.instances[key[1]][1]:
                net = layout.instances[key[1]][1][key[2]]
                add(("net", net), self.base_value(net, self.patched))
            elif key[0] == "port" and key[1] in layout.ports:
                net = layout.ports[key[1]][1]
                add(("net", net), self.base_value(net, self.patched))
        for net in self.new.order([new_net])[::-1][:60]:
            layout_net = self.by_literal.get(self.new_view.literals[net])
            if layout_net is not None and layout_net not in self.modified:
                add(("net", layout_net), self.base_value(layout_net, self.patched))
        return found

    def synthesize(self, must_one, must_zero, signals):
        """The smallest library gate over at most three signals that is 1 where must_one and 0 where must_zero."""
        care = must_one | must_zero
        mask = self.new_view.mask
        for count in (1, 2, 3):
            best = None
            for chosen in itertools.combinations(range(len(signals)), count):
                on = 0
                off = 0
                consistent = True
                for row in range(1 << count):
                    rows = care
                    for position, index in enumerate(chosen):
                        value = signals[index][1]
                        rows &= value if (row >> position) & 1 else ~value & mask
                        if not rows:
                            break
                    if not rows:
                        continue
                    if rows & must_one and rows & must_zero:
                        consistent = False
                        break
                    if rows & must_one:
                        on |= 1 << row
                    else:
                        off |= 1 << row
                if not consistent:
                    continue
                if count == 1 and not on & 1 and not off & 2:
                    return (None, None, [signals[chosen[0]][0]], 0.0)
                match = self.lookup(count, on, off)
                if match is not None and (best is None or match[2] < best[3]):
                    best = (match[0], match[1], [signals[index][0] for index in chosen], match[2])
            if best is not None:
                return best
        return None

    def lookup(self, count, on, off):
        size = 1 << count
        free = [row for row in range(size) if not (on | off) >> row & 1]
        if len(free) > 6:
            return None
        best = None
        for choice in range(1 << len(free)):
            table = on
            for position, row in enumerate(free):
                if choice >> position & 1:
                    table |= 1 << row
            match = self.library.get((count, table))
            if match is not None and (best is None or self.cells[match[0]].area < best[2]):
                best = (match[0], match[1], self.cells[match[0]].area)
        return best

    def rectify(self, changed):
        """Endpoints that one new gate at an input pin of their existing cone puts right, the pin proved to
        serve every endpoint behind it; returns the changed endpoints that are left."""
        mask = self.new_view.mask
        pending = set(changed)
        for endpoint in sorted(changed):
            if endpoint not in pending:
                continue
            options = []
            for name, pin in self.candidates(endpoint):
                if (name, pin) in self.rectified:
                    continue
                pin_net = self.layout.instances[name][1][pin]
                tried = [self.forward({(name, pin): value}, self.patched, 2000) for value in (0, mask)]
                if tried[0][0] is None:
                    continue
                allowed = [mask, mask]
                fixes = 0
                for reached in tried[0][1]:
                    new_net = self.target(reached)
                    if new_net is None:
                        continue
                    goal = self.new_view.values[new_net]
                    for side in (0, 1):
                        value = self.endpoint_value(reached, {(name, pin): (0, mask)[side]}, tried[side][0], self.patched)
                        allowed[side] &= ~(value ^ goal) & mask
                    fixes += reached in pending
                if not fixes or (allowed[0] | allowed[1]) != mask:
                    continue
                cell = self.layout.cell(name)
                gate = self.synthesize(~allowed[0] & mask, ~allowed[1] & mask,
                                       self.signals(endpoint, pin_net, name if cell.role() == "logic" else None))
                if gate is not None:
                    options.append((-fixes, gate[3], len(options), name, pin, gate, tried[0][1]))
            for _, _, _, name, pin, gate, reached in sorted(options)[:4]:
                master, order, sources, _ = gate
                if master is None:
                    rectification = (self.cells[PREFIX + "buf_1"], {"A": sources[0]})
                else:
                    cell = self.cells[master]
                    rectification = (cell, {cell.inputs[order[position]]: source for position, source in enumerate(sources)})
                trial = dict(self.rectified)
                trial[(name, pin)] = rectification
                pairs = []
                for other in reached:
                    new_net = self.target(other)
                    if new_net is not None:
                        pairs.append((new_net, ("rect", other) if other == (name, pin) else self.endpoint_net(other)))
                if not self.prover.prove(pairs, trial):
                    continue
                self.rectified[(name, pin)] = rectification
                self.rectifications.append((name, pin, master, order, sources))
                cell, inputs = rectification
                value = evaluate(cell.trees[next(iter(cell.outputs))],
                                 {cell_pin: self.new_view.leaf_value(source[1]) if source[0] == "leaf"
                                  else self.base_value(source[1], self.patched) for cell_pin, source in inputs.items()}, mask)
                values, _ = self.forward({(name, pin): value}, self.patched)
                self.patched.update(values)
                self.modified.update(values)
                pending -= set(reached)
                break
        return sorted(pending)

    def check(self):
        """Simulate the patch lines on the layout's values and compare every patched pin with the new netlist."""
        layout = self.layout
        values = {}
        cells = {}
        mask = self.new_view.mask

        def value(fields):
            if fields[0] == "tie":
                return mask if fields[1] == "1" else 0
            if fields[0] == "new":
                if fields[1] not in values:
                    raise PatchError(f"the patch reads net {fields[1]} before anything drives it")
                return values[fields[1]]
            if fields[0] == "port":
                net = layout.ports[fields[1]][1]
            else:
                net = layout.instances[fields[1]][1][fields[2]]
            self.layout_view.compute([net])
            return self.layout_view.values[net]

        pending = {}
        forced = {}
        for line in self.lines:
            fields = line.split()
            if fields[0] == "cell":
                cells[fields[1]] = self.cells[fields[2]]
                pending[fields[1]] = {}
            elif fields[0] == "register":
                cells[fields[1]] = None
            elif fields[0] == "connect" and fields[1] in pending and fields[3] != "new" or \
                    fields[0] == "connect" and fields[1] in pending and fields[2] in cells[fields[1]].inputs:
                pending[fields[1]][fields[2]] = value(fields[3:])
            elif fields[0] == "connect" and cells.get(fields[1]) is None:
                if fields[2] in self.cells[self.new.instances[fields[1]][0]].outputs:
                    values[fields[4]] = self.new_view.leaf_value(("leaf", fields[1], fields[2]))
                else:
                    self.compare(fields[1], fields[2], value(fields[3:]))
            elif fields[0] == "connect":
                cell = cells[fields[1]]
                values[fields[4]] = evaluate(cell.trees[fields[2]], pending[fields[1]], mask)
            elif fields[0] == "rewire":
                forced[(fields[1], fields[2])] = value(fields[3:])
            elif fields[0] == "output":
                self.compare("port:" + fields[1], "", value(fields[2:]))
        values, endpoints = self.forward(forced, {})
        for name, pin in sorted(endpoints):
            self.compare(name, pin, self.endpoint_value((name, pin), forced, values, {}))

    def compare(self, name, pin, value):
        if not name.startswith("port:") and (name not in self.new.instances or pin not in self.new.instances[name][1]):
            return
        net = self.new.ports[name[len("port:"):]][1] if name.startswith("port:") else self.new.instances[name][1][pin]
        self.new_view.compute([net])
        if self.new_view.values[net] != value:
            raise PatchError(f"the patch gives {name} {pin} another value than the new netlist does")
        self.checked += 1

    @staticmethod
    def one_sided(support, layout_ends, new_ends):
        """Whether a cone reads a register that only one of the two designs has."""
        return any(key[0] == "leaf" and (key[1] in layout_ends) != (key[1] in new_ends) for key in support)

    def build(self):
        self.index_layout()
        layout_ends = self.endpoints(self.layout)
        new_ends = self.endpoints(self.new)
        new = self.new
        self.created = set()
        changed = []
        for name, (cell, pins) in new_ends.items():
            if name not in layout_ends:
                if cell is None or cell.role() != "register":
                    raise PatchError(f"{name}: not in the layout, and only new registers are handled")
                self.created.add(name)
                continue
            layout_cell, layout_pins = layout_ends[name]
            if cell is not None and layout_cell.family().lstrip("s") != cell.family().lstrip("s"):
                raise PatchError(f"{name}: {layout_cell.name} in the layout, {cell.name} in the new netlist")
            self.new_view.compute(list(pins.values()))
            self.layout_view.compute([layout_pins[pin] for pin in pins if pin in layout_pins])
            for pin, net in pins.items():
                if cell is not None and pin in cell.clocks:
                    continue
                if pin not in layout_pins:
                    raise PatchError(f"{name}: pin {pin} is open in the layout")
                layout_net = layout_pins[pin]
                if any(pattern.fullmatch(name) for pattern in self.forced):
                    changed.append((name, pin))
                elif self.new_view.literals[net] == self.layout_view.literals[layout_net]:
                    continue
                elif self.new_view.values[net] != self.layout_view.values[layout_net] or \
                        self.one_sided(self.new_view.support(net), layout_ends, new_ends) or \
                        self.one_sided(self.layout_view.support(layout_net), layout_ends, new_ends):
                    changed.append((name, pin))
                else:
                    self.by_simulation.append((name, pin))
        removed = sorted(name for name in layout_ends if name not in new_ends and not name.startswith("port:"))
        self.changed_count = len(changed)

        # rectify what one gate can put right, then keep the layout nets whose function that changed out of reuse
        changed = self.rectify(changed)
        for literal, net in list(self.by_literal.items()):
            if net in self.modified:
                del self.by_literal[literal]
        for value, nets in self.by_value.items():
            nets[:] = [net for net in nets if net not in self.modified]

        # cones of the new registers and the changed endpoints
        roots = []
        for name in sorted(self.created):
            cell_name, pins = new.instances[name]
            cell = self.cells[cell_name]
            for pin in cell.inputs:
                if pins.get(pin) is None:
                    raise PatchError(f"{name}: input pin {pin} left open")
                if pin not in cell.clocks:
                    roots.append(pins[pin])
        for name, pin in changed:
            roots.append(new.ports[name[len("port:"):]][1] if name.startswith("port:") else new.instances[name][1][pin])
        for net in roots:
            self.resolve(net)
        self.prover.close()

        # patch lines: new registers, gates as the cones need them, rewired endpoints
        self.added = []
        self.inverters = {}
        emitted = {}
        for name in sorted(self.created):
            cell_name, pins = new.instances[name]
            cell = self.cells[cell_name]
            self.lines.append(f"register {name} {cell_name}")
            for pin in cell.outputs:
                if pin in pins:
                    self.lines.append(f"net {self.register_net(name, pin)}")
                    self.lines.append(f"connect {name} {pin} new {self.register_net(name, pin)}")
        for name in sorted(self.created):
            cell_name, pins = new.instances[name]
            cell = self.cells[cell_name]
            for pin in cell.inputs:
                if pin in cell.clocks:
                    key = new.leaf_key(pins[pin])
                    if key is None or key[0] not in ("leaf", "port"):
                        raise PatchError(f"{name}: clock {new.names[pins[pin]]} comes from logic")
                    self.lines.append(f"clock {name} {' '.join(key)}")
                else:
                    self.lines.append(f"connect {name} {pin} {self.emit(pins[pin], emitted)}")
        for index, (name, pin, master, order, sources) in enumerate(self.rectifications):
            references = [" ".join(self.layout_reference(source[1])) if source[0] == "net"
                          else f"new {self.register_net(source[1][1], source[1][2])}" for source in sources]
            if master is None:
                self.lines.append(f"rewire {name} {pin} {references[0]}")
                continue
            cell = self.cells[master]
            instance = f"{self.instance_name(name)}_{pin}"
            self.lines.append(f"cell {instance} {master} {cell.family()}")
            self.added.append((instance, master))
            for position, reference in enumerate(references):
                self.lines.append(f"connect {instance} {cell.inputs[order[position]]} {reference}")
            self.lines.append(f"net {instance}_y")
            self.lines.append(f"connect {instance} {next(iter(cell.outputs))} new {instance}_y")
            self.lines.append(f"rewire {name} {pin} new {instance}_y")
        for name, pin in changed:
            if name.startswith("port:"):
                port = name[len("port:"):]
                self.lines.append(f"output {port} {self.emit(new.ports[port][1], emitted)}")
            else:
                self.lines.append(f"rewire {name} {pin} {self.emit(new.instances[name][1][pin], emitted)}")
        for name in removed:
            self.lines.append(f"remove {name}")
        return changed, removed

    def summary(self, changed, removed):
        lines = []
        units = {}
        for name, pin in changed:
            unit = re.sub(r"\[\d+\]", "[*]", name)
            units.setdefault(unit, set()).add(pin)
        lines.append(f"changed endpoints {self.changed_count}, of them put right by a gate at a pin of their cone "
                     f"{self.changed_count - len(changed)}, with {len(self.rectifications)} gates")
        lines.append(f"changed endpoints whose cone is copied {len(changed)}")
        for unit in sorted(units):
            lines.append(f"  {unit} {' '.join(sorted(units[unit]))}")
        lines.append(f"endpoints equal by simulation alone {len(self.by_simulation)}")
        for name, pin in self.by_simulation[:10]:
            lines.append(f"  {name} {pin}")
        if len(self.by_simulation) > 10:
            lines.append("  ...")
        lines.append(f"new registers {len(self.created)}")
        for name in sorted(self.created):
            lines.append(f"  {name} {self.new.instances[name][0]}")
        lines.append(f"removed registers {len(removed)}")
        for name in removed:
            lines.append(f"  {name}")
        lines.append(f"new gates {len(self.added)}, of them inverters of existing signals {len(self.inverters)}")
        masters = {}
        for _, cell_name in self.added:
            masters[cell_name] = masters.get(cell_name, 0) + 1
        for cell_name in sorted(masters):
            lines.append(f"  {masters[cell_name]:5d} {cell_name}")
        lines.append(f"signals taken from the layout {self.reused}")
        lines.append(f"patched pins that simulate as the new netlist {self.checked}")
        lines.append(f"solver: {self.prover.proved} proved, {self.prover.refuted} refuted, "
                     f"{self.prover.undecided} undecided")
        return lines


def main():
    parser = argparse.ArgumentParser(description="Netlist patch of the changed register cones, for a routed layout")
    parser.add_argument("--layout", required=True, help="flat netlist of the layout before the change")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--tag", required=True, help="prefix of new cell and net names")
    parser.add_argument("--spare-pattern", default=r"spare_", help="instances that are not part of the logic")
    parser.add_argument("--ignore-port", action="append", default=[], help="output added by the layout, such as scan_out")
    parser.add_argument("--dont-use", action="append", default=[], help="cells that the patch may not use (glob)")
    parser.add_argument("--changed", action="append", default=[],
                        help="endpoints to take as changed whatever the comparison finds (regular expression)")
    parser.add_argument("--solver", default="z3", help="SMT solver command that reads SMT-LIB from its input")
    parser.add_argument("--budget", type=int, default=400, help="gates on each side of one proof")
    parser.add_argument("--timeout-ms", type=int, default=5000)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        patch = Patch(args)
        changed, removed = patch.build()
        patch.check()
        report = patch.summary(changed, removed)
        with open(args.patch, "w") as stream:
            stream.write("\n".join(patch.lines) + "\n")
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
        print("\n".join(report))
        if not changed and not patch.created and not removed:
            print("eco_cones: the netlists do not differ", file=sys.stderr)
            return 1
        return 0
    except (PatchError, OSError, KeyError, ValueError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
