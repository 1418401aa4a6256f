#!/usr/bin/env python3
"""usage: compare.py --liberty CELLS.lib [--liberty MACRO.lib ...] BEFORE.v AFTER.v"""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

import numpy

BITS = 4096
MASK = (1 << BITS) - 1


def fail(message):
    print(f"compare: {message}", file=sys.stderr)
    sys.exit(1)


# liberty: pin directions, output functions, flip-flop and clock-gate groups
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in a Liberty file")


compiled = {}


def python_function(expression):
    if expression not in compiled:
        text = expression.replace("!", "~").replace("+", "|").replace("*", "&")
        if re.search(r"[^A-Za-z0-9_~&|^() ]", text):
            fail(f"cannot read the Liberty function '{expression}'")
        compiled[expression] = compile(text, expression, "eval")
    return compiled[expression]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            cell = {"inputs": set(), "outputs": {}, "ff": None, "gate": False, "latch": False}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction is None or direction.group(1) == "internal":
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
                else:
                    cell["inputs"].add(pin.group(2))
            ff = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
            if ff:
                ff_body = body[ff.end() - 1:block_end(body, ff.end() - 1) + 1]
                attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', ff_body))
                cell["ff"] = (ff.group(1), ff.group(2), attributes)
            cell["gate"] = "clock_gating_integrated_cell" in body
            cell["latch"] = re.search(r'\blatch\s*\(', body) is not None
            cells[name] = cell
    missing = wanted - set(cells)
    if missing:
        fail("no Liberty cell for " + ", ".join(sorted(missing)))
    return cells


# structural netlist
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:,.;]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"unknown constant {token}")
    number = int(digits, base)
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(width)))]


def read_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            if tokens[position] not in "(),":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            read_statement(module, statement)
        position += 1
    return modules


def read_statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        declared = None
        if rest and rest[0] == "[":
            declared = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if declared:
                module.ranges[name] = declared
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        fail(f"assign in module {module.name} is not handled")
    cell_type = keyword
    name = statement[1]
    connections = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != ".":
            fail(f"unexpected '{statement[index]}' in instance {name} of {module.name}")
        pin = statement[index + 1]
        depth = 0
        end = index + 2
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[pin] = statement[index + 3:end]
        index = end + 1
    module.instances.append((cell_type, name, connections))


def expand(module, expression):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                high, low = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{token}[{expression[index + 2]}]")
                index += 4
            continue
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(token)
        index += 1
    return bits


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Design:
    """the netlist flattened to cells on global nets"""

    def __init__(self, modules, top, cells):
        self.parent = {}
        self.cells = []
        self.library = cells
        self.top = modules[top]
        self.flatten(modules, self.top, "")
        self.inputs = [bit for port in self.top.ports if self.top.directions.get(port) == "input"
                       for bit in port_bits(self.top, port)]
        self.outputs = [bit for port in self.top.ports if self.top.directions.get(port) == "output"
                        for bit in port_bits(self.top, port)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, modules, module, prefix):
        for cell_type, name, connections in module.instances:
            path = prefix + name
            if cell_type in modules:
                child = modules[cell_type]
                for port, expression in connections.items():
                    outer = [bit if bit.startswith("1'b") else prefix + bit for bit in expand(module, expression)]
                    inner = [path + "/" + bit for bit in port_bits(child, port)]
                    if len(outer) != len(inner):
                        fail(f"{path}: port {port} has {len(inner)} bits, connected to {len(outer)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        self.join(inner_bit, outer_bit)
                self.flatten(modules, child, path + "/")
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = [bit if bit.startswith("1'b") else prefix + bit for bit in expand(module, expression)]
                    for offset, bit in enumerate(bits):
                        pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"] = bit
                self.cells.append((cell_type, path, pins))

    def resolve(self):
        self.cells = [(cell_type, path, {pin: self.find(net) for pin, net in pins.items()})
                      for cell_type, path, pins in self.cells]
        self.inputs = [(bit, self.find(bit)) for bit in self.inputs]
        self.outputs = [(bit, self.find(bit)) for bit in self.outputs]


def register_name(path):
    return path.split("$")[0]


def seed_of(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "big")


bus_modes = {}


# uniform bits alone would almost never carry through a wide adder or reach its saturation, so each
# pattern also sets a whole bus to zeros, to ones, or to ones below or above a random bit
def pattern(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    if bus not in bus_modes:
        generator = numpy.random.default_rng(seed_of("bus " + bus))
        bus_modes[bus] = (generator.integers(0, 5, BITS), generator.integers(0, 64, BITS))
    mode, threshold = bus_modes[bus]
    uniform = numpy.random.default_rng(seed_of("bit " + name)).integers(0, 2, BITS).astype(bool)
    bits = numpy.select([mode == 0, mode == 1, mode == 2, mode == 3], [uniform, False, True, bit < threshold],
                        bit >= threshold)
    return int.from_bytes(numpy.packbits(bits).tobytes(), "big")


def pin_base(pin):
    return pin.split("[")[0]


# Register outputs and top inputs take 4096 patterns drawn from their names, so that both netlists
# see the same values. A register's next state, clear and preset, each macro and clock-gate input
# and each top output is a compare point. A change that shows on none of the patterns is missed, so
# an unchanged point is not proved unchanged.
class Simulation:
    def __init__(self, design):
        self.design = design
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}
        self.points = {}
        self.point_nets = {}
        self.registers = set()
        self.undriven = 0
        self.leaf_cells = 0
        for bit, net in design.inputs:
            self.value[net] = pattern("input " + bit)
        for index, (cell_type, path, pins) in enumerate(design.cells):
            cell = design.library[cell_type] if cell_type in design.library else None
            if cell is None:
                fail(f"no Liberty cell {cell_type}")
            if cell["ff"] or cell["gate"] or cell["latch"] or not all(cell["outputs"].values()):
                self.leaf_cells += 1
                for pin, net in pins.items():
                    if pin_base(pin) in cell["outputs"]:
                        self.value[net] = self.leaf_output(cell, path, pin)
            else:
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        self.driver[net] = (index, pin)
        for cell_type, path, pins in design.cells:
            cell = design.library[cell_type]
            if cell["ff"]:
                self.register_points(cell, path, pins)
            elif cell["gate"] or cell["latch"] or not all(cell["outputs"].values()):
                for pin, net in pins.items():
                    if pin_base(pin) in cell["inputs"]:
                        self.add_point(f"{path}/{pin}", [net], [self.evaluate(net)])
        for bit, net in design.outputs:
            self.add_point("output " + bit, [net], [self.evaluate(net)])

    def leaf_output(self, cell, path, pin):
        if cell["ff"]:
            state, inverted, _ = cell["ff"]
            value = pattern("register " + register_name(path))
            function = cell["outputs"][pin]
            if function == state:
                return value
            if function == inverted:
                return ~value & MASK
            fail(f"{path}: output {pin} of a flip-flop is {function}")
        return pattern(f"output {path}/{pin}")

    def register_points(self, cell, path, pins):
        state, inverted, attributes = cell["ff"]
        own = pattern("register " + register_name(path))
        names = {state: own, inverted: ~own & MASK}
        nets = []
        for pin, net in pins.items():
            if pin in cell["inputs"]:
                names[pin] = self.evaluate(net)
                nets.append(net)
        values = []
        for key in ("next_state", "clear", "preset"):
            if key in attributes:
                values.append(eval(python_function(attributes[key]), {}, dict(names)) & MASK)
        self.add_point(register_name(path), nets, values)
        self.registers.add(register_name(path))

    def add_point(self, name, nets, values):
        if name in self.points:
            fail(f"two compare points named {name}")
        self.points[name] = tuple(values)
        self.point_nets[name] = nets

    def evaluate(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.driver:
                self.value[top] = pattern("undriven " + top)
                self.undriven += 1
                stack.pop()
                continue
            index, output = self.driver[top]
            cell_type, path, pins = self.design.cells[index]
            cell = self.design.library[cell_type]
            pending = [pins[pin] for pin in cell["inputs"] if pins[pin] not in self.value]
            if pending:
                stack.extend(pending)
                continue
            names = {pin: self.value[pins[pin]] for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    self.value[pins[pin]] = eval(python_function(function), {}, names) & MASK
            stack.pop()
        return self.value[net]

    def reached_from(self, registers):
        """compare points whose fan-in reads one of the named registers"""
        readers = defaultdict(list)
        for index, (cell_type, _, pins) in enumerate(self.design.cells):
            cell = self.design.library[cell_type]
            if not (cell["ff"] or cell["gate"] or cell["latch"] or not all(cell["outputs"].values())):
                for pin in cell["inputs"]:
                    readers[pins[pin]].append(index)
        point_of = defaultdict(list)
        for name, nets in self.point_nets.items():
            for net in nets:
                point_of[net].append(name)
        stack = [pins[pin] for cell_type, path, pins in self.design.cells
                 if self.design.library[cell_type]["ff"] and register_name(path) in registers
                 for pin in pins if pin in self.design.library[cell_type]["outputs"]]
        visited = set()
        reached = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            reached.update(point_of[net])
            for index in readers[net]:
                cell_type, _, pins = self.design.cells[index]
                stack.extend(pins[pin] for pin in self.design.library[cell_type]["outputs"] if pin in pins)
        return reached

    def cone(self, names, known=frozenset()):
        """combinational cells in the fan-in of the named points, up to nets whose function is known"""
        seen = set()
        stack = [net for name in names for net in self.point_nets[name]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net not in self.driver or self.value[net] in known:
                continue
            visited.add(net)
            index, _ = self.driver[net]
            if index in seen:
                continue
            seen.add(index)
            cell_type, _, pins = self.design.cells[index]
            stack.extend(pins[pin] for pin in self.design.library[cell_type]["inputs"])
        return seen


def load(path, liberty_paths):
    modules = read_netlist(path)
    wanted = {cell_type for module in modules.values() for cell_type, _, _ in module.instances
              if cell_type not in modules}
    design = Design(modules, "osrad", read_liberty(liberty_paths, wanted))
    design.resolve()
    return Simulation(design)


# bits of one bus as a range, so that a report line names a whole register
def grouped(names):
    buses = defaultdict(list)
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name].append(None)
    lines = []
    for bus, bits in sorted(buses.items()):
        numbers = sorted(bit for bit in bits if bit is not None)
        if not numbers:
            lines.append(bus)
            continue
        runs = []
        start = previous = numbers[0]
        for bit in numbers[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        lines.append(f"{bus}[{','.join(reversed(runs))}] ({len(numbers)} bits)")
    return lines


def cell_count(simulation, indexes):
    return Counter(re.sub(r"^sky130_fd_sc_hd__", "", simulation.design.cells[index][0]) for index in indexes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before = load(arguments.before, arguments.liberty)
    after = load(arguments.after, arguments.liberty)
    common = before.points.keys() & after.points.keys()
    changed = sorted(name for name in common if before.points[name] != after.points[name])

    # a point that reads a new register has a changed fan-in even where the patterns missed it
    reading = after.reached_from(after.registers - before.registers) | before.reached_from(
        before.registers - after.registers)
    missed = sorted(name for name in common & reading if name not in changed)
    changed = sorted(set(changed) | set(missed))
    added = sorted(after.points.keys() - before.points.keys())
    removed = sorted(before.points.keys() - after.points.keys())
    unchanged = sorted(name for name in common if before.points[name] == after.points[name])

    print(f"before: {arguments.before}, {len(before.design.cells)} cells")
    print(f"after:  {arguments.after}, {len(after.design.cells)} cells")
    print(f"compare points: {len(common)} in both, {len(changed)} with a changed fan-in, "
          f"{len(added)} new, {len(removed)} gone")
    print(f"of these, {len(missed)} equal on every pattern but reading a new or gone register")
    for title, names in (("changed fan-in", changed), ("of these, equal on every pattern", missed),
                         ("new", added), ("gone", removed)):
        print(f"\n{title}:")
        for line in grouped(names) or ["none"]:
            print("  " + line)

    # cones: all cells that reach a changed point, and those that reach no other point
    before_cone = before.cone(changed + removed)
    after_cone = after.cone(changed + added)
    before_own = before_cone - before.cone(unchanged)
    after_own = after_cone - after.cone(unchanged)

    # an engineering change can tap any net of the old netlist whose function it needs, so the cells
    # to add are those between the changed points and the nearest such nets
    new_cells = after.cone(changed + added, frozenset(before.value.values()))
    lost_cells = before.cone(changed + removed, frozenset(after.value.values()))

    print("\ncells in the cones of the changed, new and gone points:")
    print(f"  before: {len(before_cone)} reach such a point, {len(before_own)} of them no other point")
    print(f"  after:  {len(after_cone)} reach such a point, {len(after_own)} of them no other point")
    print(f"  after, between those points and nets whose function exists before (to add): {len(new_cells)}")
    print(f"  before, between those points and nets whose function exists after (to drop): {len(lost_cells)}")
    for title, simulation, cells in (("to add", after, new_cells), ("to drop", before, lost_cells)):
        places = Counter(simulation.design.cells[index][1].split("/")[0] for index in cells)
        print(f"  {title} by instance: " + ", ".join(f"{place} {count}" for place, count in sorted(places.items())))
        print(f"  {title} by type: " + ", ".join(f"{name} {count}" for name, count in
                                                 sorted(cell_count(simulation, cells).items())))
    print(f"  flip-flops: {len(after.registers - before.registers)} new, {len(before.registers - after.registers)} gone")
    print(f"\nleaf cells (registers, clock gates, macros): before {before.leaf_cells}, after {after.leaf_cells}")
    print(f"undriven nets read: before {before.undriven}, after {after.undriven}")


if __name__ == "__main__":
    main()
