import argparse
import re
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


class ChainError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pin = None
        self.clock_gate_out = None
        self.clocked_on = None
        self.scan_in = None
        self.scan_outputs = {}
        self.test_pins = {}

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "scan" if self.scan_in else "register"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())))
            if function == self.inputs[0]:
                return "buffer"
            if function in ("!" + self.inputs[0], self.inputs[0] + "'"):
                return "inverter"
        return "logic"


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if stack == ["library", "cell"]:
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "pin" and cell is not None:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell.sequential = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    depth = len(stack)
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif depth == 3 and stack[2] == "ff" and key == "clocked_on":
                        cell.clocked_on = value
                    elif depth == 3 and stack[2] == "pin":
                        if key == "direction" and value == "input":
                            cell.inputs.append(pin)
                        elif key == "direction" and value == "output":
                            cell.outputs.setdefault(pin, "")
                        elif key == "function":
                            cell.outputs[pin] = value
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.clock_pin = pin
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.clock_gate_out = pin
                    elif depth == 4 and stack[2] == "test_cell" and stack[3] == "pin":
                        if key == "signal_type":
                            cell.test_pins[pin] = value
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            for _ in range(max(0, opened)):
                stack.append("")
            for _ in range(closed):
                if not stack:
                    raise ChainError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                if kind == "pin":
                    pin = None
    for cell in cells.values():
        for name, signal in cell.test_pins.items():
            if signal == "test_scan_in":
                cell.scan_in = name
            elif signal == "test_scan_out":
                cell.scan_outputs[name] = 0
            elif signal == "test_scan_out_inverted":
                cell.scan_outputs[name] = 1
        if cell.sequential and cell.clocked_on:
            polarity = 1 if cell.clocked_on.startswith("!") else 0
            cell.clock_pin = (cell.clocked_on.lstrip("!").strip(), polarity)


class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.top = top
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        seen = self.next()
        if seen != token:
            raise ChainError(f"netlist: expected '{token}', found '{seen}' at token {self.position}")

    def parse(self):
        token = self.next() if self.tokens else None
        if token != "module":
            raise ChainError(f"netlist: expected 'module', found '{token}'")
        name = self.module()
        if self.position < len(self.tokens):
            raise ChainError(f"netlist: more than the module {name}, a flat netlist is needed")
        if self.top is None:
            self.top = name
        if name != self.top:
            raise ChainError(f"netlist: the module is {name}, not {self.top}")

    def module(self):
        name = self.name(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return name
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise ChainError(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.name(self.next())
            if width is not None:
                self.vectors[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise ChainError(f"netlist: unexpected '{token}' in a declaration of {name}")

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return (msb, lsb)

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def constant(self, token):
        size, value = token.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].strip().replace("_", "")
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
        if re.search(r"[xXzZ?]", digits):
            raise ChainError(f"netlist: unknown constant {token}")
        number = int(digits, radix)
        width = int(size) if size else 32
        return ["1'b1" if (number >> i) & 1 else "1'b0" for i in range(width - 1, -1, -1)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise ChainError(f"netlist: unexpected '{token}' in a concatenation")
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
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self, cell):
        if self.peek() == "#":
            self.next()
            self.skip_parentheses()
        name = self.name(self.next())
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.name(self.next())
                self.expect("(")
                if self.peek() == ")":
                    pins[pin] = []
                else:
                    pins[pin] = self.expression()
                self.expect(")")
                if self.peek() != ",":
                    break
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise ChainError(f"netlist: instance {name} twice")
        self.instances[name] = (cell, pins)

    def skip_parentheses(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.next()
            depth += {"(": 1, ")": -1}.get(token, 0)


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.opaque = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                if direction == "input":
                    self.drive(bit, ("port", bit, None))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                self.opaque[cell_name] = self.opaque.get(cell_name, 0) + 1
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                if len(bits) != 1:
                    raise ChainError(f"{name}: pin {pin} of {cell_name} gets {len(bits)} bits")
                if pin in cell.outputs:
                    self.drive(bits[0], ("cell", name, pin))
                elif pin in cell.inputs:
                    self.loads.setdefault(bits[0], []).append(("cell", name, pin))
                else:
                    raise ChainError(f"{name}: {cell_name} has no pin {pin}")
        for index, (left, right) in enumerate(netlist.assigns):
            self.drive(left, ("assign", index, right))
            self.loads.setdefault(right, []).append(("assign", index, left))

    def drive(self, net, driver):
        if net in self.drivers:
            raise ChainError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin) or []
        return bits[0] if bits else None

    def output_of(self, instance):
        cell = self.cell_of(instance)
        return self.pin_net(instance, next(iter(cell.outputs)))

    # scan inputs and scan output ports reached from a net through buffers and inverters
    def reach(self, net, inverted, scan_out):
        found = []
        seen = set()
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for kind, where, pin in self.loads.get(net, []):
                if kind == "port":
                    if where.split("[")[0] == scan_out:
                        found.append(("port", where, inverted))
                elif kind == "assign":
                    stack.append((pin, inverted))
                else:
                    cell = self.cell_of(where)
                    role = cell.kind()
                    if role == "buffer":
                        stack.append((self.output_of(where), inverted))
                    elif role == "inverter":
                        stack.append((self.output_of(where), not inverted))
                    elif role == "scan" and pin == cell.scan_in:
                        found.append(("register", where, inverted))
        return found

    # clock port behind a register's clock pin, and whether that port's falling edge clocks it
    def clock_root(self, instance, cache):
        cell = self.cell_of(instance)
        pin, falling = cell.clock_pin
        start = self.pin_net(instance, pin)
        net = start
        parity = False
        path = []
        while net not in cache:
            path.append((net, parity))
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"{instance}: clock net {net} has no driver")
            kind, where, source = driver
            if kind == "port":
                cache[net] = (where, False)
                break
            if kind == "assign":
                net = source
                continue
            driver_cell = self.cell_of(where)
            role = driver_cell.kind()
            if role in ("buffer", "inverter"):
                net = self.pin_net(where, driver_cell.inputs[0])
                parity ^= role == "inverter"
            elif role == "clock_gate" and source == driver_cell.clock_gate_out:
                net = self.pin_net(where, driver_cell.clock_pin)
            else:
                raise ChainError(f"{instance}: clock net {net} is driven by {driver_cell.name} {where}")
        root, flip = cache[net]
        total = parity ^ flip
        for step_net, step_parity in path:
            cache[step_net] = (root, total ^ step_parity)
        return root, bool(falling) ^ total

    def trace(self, scan_in, scan_out, index):
        start = f"{scan_in}[{index}]"
        end = f"{scan_out}[{index}]"
        if self.drivers.get(start, (None,))[0] != "port":
            raise ChainError(f"chain {index}: no input port {start}")
        registers = []
        inverted = False
        net_reach = self.reach(start, False, scan_out)
        visited = set()
        while True:
            if len(net_reach) != 1:
                after = registers[-1] if registers else start
                names = ", ".join(f"{kind} {where}" for kind, where, _ in net_reach) or "nothing"
                raise ChainError(f"chain {index}: after {after} ({len(registers)} registers) the path reaches {names}")
            kind, where, flip = net_reach[0]
            inverted ^= flip
            if kind == "port":
                if where != end:
                    raise ChainError(f"chain {index}: ends at port {where} after {len(registers)} registers")
                return registers, inverted
            if where in visited:
                raise ChainError(f"chain {index}: loops back to {where}")
            visited.add(where)
            registers.append(where)
            cell = self.cell_of(where)
            net_reach = []
            for pin, pin_inverted in cell.scan_outputs.items():
                net = self.pin_net(where, pin)
                if net is not None:
                    net_reach.extend(self.reach(net, bool(pin_inverted), scan_out))


def write_bench(path, netlist, chains, args, macro_instances):
    scan_width = len(chains)
    lengths = [len(registers) for registers, _, _ in chains]
    longest = max(lengths)
    cycles = 3 * longest + 8
    half = args.period / 2.0
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = []
    lines.append(f"// generated by scripts/scan_shift.py from {args.netlist}")
    lines.append("`timescale 1ns / 1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {scan_width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};")
    inversions = ", ".join("1'b1" if inverted else "1'b0" for _, inverted, _ in chains)
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};")
    lines.append("")
    connections = []
    for name, direction in netlist.ports.items():
        width = netlist.vectors.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {declared}{name};")
        elif name in args.clock:
            lines.append(f"  logic {name} = 1'b0;")
        elif name == args.scan_in:
            lines.append(f"  logic {declared}{name} = '0;")
        elif name in holds:
            lines.append(f"  logic {declared}{name} = '{holds[name]};")
        else:
            lines.append(f"  logic {declared}{name} = '0;")
        connections.append(f"    .{name}({name})")
    lines.append("")
    lines.append(f"  {netlist.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // the memory models print every read otherwise")
    for instance in macro_instances:
        lines.append(f"  defparam dut.\\{instance} .VERBOSE = 0;")
    lines.append("")
    lines.append("  // shift clocks, in phase")
    for clock in args.clock:
        lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines.append("")
    lines.append("  bit sent [CHAINS][CYCLES + 1];")
    lines.append("  int errors;")
    lines.append("  int unknowns;")
    lines.append("")
    lines.append("  logic [15:0] lfsr;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    // a walking one through the whole chain, then a pseudo-random sequence")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      lfsr = 16'hace1 ^ 16'(c);")
    lines.append("      for (int k = 0; k <= CYCLES; k++) begin")
    lines.append("        if (k < LENGTH[c]) begin")
    lines.append("          sent[c][k] = (k == 0);")
    lines.append("        end else begin")
    lines.append("          sent[c][k] = lfsr[0];")
    lines.append("          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};")
    lines.append("        end")
    lines.append("      end")
    lines.append(f"      {args.scan_in}[c] = sent[c][0];")
    lines.append("    end")
    lines.append("")
    lines.append("    // after k shifts the last register of a chain holds bit k - LENGTH")
    lines.append("    for (int k = 1; k <= CYCLES; k++) begin")
    lines.append(f"      @(negedge {args.clock[0]});")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (k >= LENGTH[c]) begin")
    lines.append(f"          if ($isunknown({args.scan_out}[c])) begin")
    lines.append("            unknowns++;")
    lines.append("            if (unknowns <= 20) begin")
    lines.append(f"              $display(\"chain %0d shift %0d: unknown\", c, k);")
    lines.append("            end")
    lines.append(f"          end else if ({args.scan_out}[c] !== (sent[c][k - LENGTH[c]] ^ INVERTED[c])) begin")
    lines.append("            errors++;")
    lines.append("            if (errors <= 20) begin")
    lines.append(f"              $display(\"chain %0d shift %0d: %b, expected %b (bit %0d of the sequence)\",")
    lines.append(f"                       c, k, {args.scan_out}[c], sent[c][k - LENGTH[c]] ^ INVERTED[c], k - LENGTH[c]);")
    lines.append("            end")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append(f"        {args.scan_in}[c] = sent[c][k];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"%0d chains, %0d shifts, %0d mismatches, %0d unknowns\", CHAINS, CYCLES, errors, unknowns);")
    lines.append("    if (errors == 0 && unknowns == 0) begin")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    end else begin")
    lines.append("      $display(\"SCAN SHIFT FAIL\");")
    lines.append("      $fatal(1, \"scan shift failed\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        netlist = Netlist(args.netlist, args.top)
        design = Design(netlist, cells)
        for hold in args.hold:
            port, _, value = hold.partition("=")
            if netlist.ports.get(port) != "input" or value not in ("0", "1"):
                raise ChainError(f"--hold {hold}: not an input held at 0 or 1")
        for clock in args.clock:
            if netlist.ports.get(clock) != "input":
                raise ChainError(f"--clock {clock}: no such input")

        # chains from the ports, register by register
        problems = []
        chains = []
        clock_cache = {}
        for index in range(args.chains):
            try:
                registers, inverted = design.trace(args.scan_in, args.scan_out, index)
            except ChainError as error:
                problems.append(str(error))
                chains.append(([], False, set()))
                continue
            roots = set()
            try:
                for register in registers:
                    roots.add(design.clock_root(register, clock_cache))
            except ChainError as error:
                problems.append(f"chain {index}: {error}")
            chains.append((registers, inverted, roots))
            if not registers:
                problems.append(f"chain {index}: no registers")
            if len(roots) != 1:
                names = ", ".join(f"{root}{' falling' if falling else ''}" for root, falling in sorted(roots))
                problems.append(f"chain {index}: clocked from {names}")
            for root, falling in roots:
                if root not in args.clock:
                    problems.append(f"chain {index}: clocked from {root}, not a shift clock")
                if falling:
                    problems.append(f"chain {index}: registers on the falling edge of {root}, which this bench does not shift")

        # registers that no chain passes
        chained = set()
        for registers, _, _ in chains:
            chained.update(registers)
        scan_registers = []
        other_registers = []
        macro_instances = []
        for name, (cell_name, _) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if cell_name in args.macro:
                    macro_instances.append(name)
                elif any(netlist.instances[name][1].values()):
                    problems.append(f"{name}: cell {cell_name} is in no library")
                continue
            role = cell.kind()
            if role == "scan":
                scan_registers.append(name)
            elif role == "register":
                other_registers.append(name)
        unchained = sorted(set(scan_registers) - chained)
        if unchained:
            problems.append(f"{len(unchained)} scan registers on no chain, among them {', '.join(unchained[:5])}")
        if other_registers:
            names = ", ".join(f"{name} ({netlist.instances[name][0]})" for name in sorted(other_registers)[:5])
            problems.append(f"{len(other_registers)} registers without scan input, among them {names}")

        with open(args.report, "w") as stream:
            stream.write(f"netlist {args.netlist}\n")
            stream.write(f"scan registers {len(scan_registers)}, on chains {len(chained)}, "
                         f"registers without scan input {len(other_registers)}\n")
            for cell_name, count in sorted(design.opaque.items()):
                stream.write(f"not traced through: {count} x {cell_name}\n")
            stream.write(f"{'chain':>5} {'length':>6} {'clock':<10} {'inverted':<8} first / last\n")
            for index, (registers, inverted, roots) in enumerate(chains):
                clock = ",".join(sorted(root for root, _ in roots)) or "-"
                first = registers[0] if registers else "-"
                last = registers[-1] if registers else "-"
                stream.write(f"{index:>5} {len(registers):>6} {clock:<10} {'yes' if inverted else 'no':<8} {first}\n")
                stream.write(f"{'':>32}{last}\n")
            for problem in problems:
                stream.write(f"error: {problem}\n")
        with open(args.report) as stream:
            sys.stdout.write(stream.read())
        if problems:
            print(f"scan_shift: {len(problems)} errors in the chains, no bench written", file=sys.stderr)
            return 1

        cycles = write_bench(args.bench, netlist, chains, args, sorted(macro_instances))
        print(f"scan_shift: bench {args.bench}, {cycles} shifts")
        return 0
    except (ChainError, OSError, IndexError, ValueError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
