import argparse
import collections
import re
import sys
import time


class NetlistError(Exception):
    pass


def read_liberty(path, cells, macro=False):
    depth = 0
    cell = None
    pin = None
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as liberty:
        for line in liberty:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell" and depth == 1:
                    cell = {"area": 0.0, "pins": {}, "sequential": False, "clock_gate": False, "macro": macro}
                    cells[name] = cell
                elif kind in ("pin", "bus") and depth == 2 and cell is not None:
                    pin = {"direction": None, "function": None, "clock": False, "role": None}
                    cell["pins"][re.sub(r"\[.*", "", name)] = pin
            elif cell is not None:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if depth == 2 and key == "area":
                        cell["area"] = float(value)
                    elif depth == 2 and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                    elif depth == 3 and pin is not None:
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "function":
                            pin["function"] = value
                        elif key == "clock" and value == "true":
                            pin["clock"] = True
                        elif key == "nextstate_type":
                            pin["role"] = value
                elif depth == 2 and re.match(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cell["sequential"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                pin = None
    return cells


def single_input(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return False
    function = outputs[0]["function"].replace(" ", "")
    name = inputs[0]
    return function in (name, f"({name})", f"!{name}", f"(!{name})", f"{name}'", f"({name}')")


def read_netlist(path):
    with open(path) as verilog:
        text = verilog.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|'[bhd]\w+|\d+|[(){},;.=:\[\]]", text)
    ports = {}
    instances = []
    position = 0
    count = len(tokens)

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    while position < count:
        token = take()
        if token == "module":
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            names = []
            while tokens[position] != ";":
                item = take()
                if item.startswith("[") and ":" in item:
                    width = [int(bit) for bit in item[1:-1].split(":")]
                elif item != ",":
                    names.append(item)
            take()
            if token in ("input", "output", "inout"):
                for name in names:
                    name = name.lstrip("\\")
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
        elif token == "endmodule":
            break
        elif token == "assign":
            raise NetlistError("assign statements are not read")
        else:
            master = token
            name = take().lstrip("\\")
            if take() != "(":
                raise NetlistError(f"instance {name} of {master} not read")
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    raise NetlistError(f"instance {name}: connection not read")
                pin = take()
                if take() != "(":
                    raise NetlistError(f"instance {name} pin {pin}: connection not read")
                nets = []
                while tokens[position] != ")":
                    item = take()
                    if item in ("{", "}", ","):
                        continue
                    if item.startswith("'") or item.isdigit():
                        raise NetlistError(f"instance {name} pin {pin}: constant connection not read")
                    nets.append(item.lstrip("\\"))
                take()
                pins[pin] = nets
                if tokens[position] == ",":
                    take()
            take()
            if take() != ";":
                raise NetlistError(f"instance {name}: no ';'")
            instances.append((name, master, pins))
    return ports, instances


patterns = [
    ("hold repair", r"(^|/)hold\d+$"),
    ("setup repair, buffers", r"(^|/)rebuffer\d+$"),
    ("setup repair, rebuilt logic", r"(^|/)remap\d+$"),
    ("electrical repair", r"(^|/)(load_slew|fanout)\d+$"),
    ("clock tree", r"(^|/)clk(buf|inv|load)_"),
    ("port buffers", r"^(input\d+|output\d+|\w+_port\d*)$"),
    ("port path buffers at channel mouths", r"^ring_mouth\d+$"),
    ("antenna diodes", r"(^|/)ANTENNA_"),
    ("spare cells", r"^spare_"),
]

columns = ["register to register", "register to SRAM", "SRAM to register", "port", "scan shift", "other"]


def category(name, tags):
    for tag in tags:
        if re.search(rf"(^|/){tag}_", name):
            return f"change {tag}"
    for label, pattern in patterns:
        if re.search(pattern, name):
            return label
    return "netlist"


def path_class(start, end):
    if end in ("scan data", "scan out") or start == "scan in":
        return "scan shift"
    if end == "data":
        return {"register": "register to register", "SRAM": "SRAM to register", "port in": "port"}.get(start, "other")
    if end == "SRAM":
        return {"register": "register to SRAM", "port in": "port"}.get(start, "other")
    if end == "port out":
        return "port" if start in ("register", "SRAM", "port in") else "other"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--base", help="netlist of the layout that the change started from")
    parser.add_argument("--tag", action="append", default=[], help="name tag of a change's own cells")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=20000)
    arguments = parser.parse_args()
    started = time.time()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        for path in arguments.macro_liberty:
            read_liberty(path, cells, macro=True)
        ports, instances = read_netlist(arguments.netlist)
        base_names = None
        if arguments.base:
            base_names = {name for name, master, pins in read_netlist(arguments.base)[1]}
    except (OSError, NetlistError, IndexError, ValueError) as error:
        text = f"hold cells: FAIL, not read: {error}"
        print(text)
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
        return 1

    missing = sorted({master for name, master, pins in instances if master not in cells})
    if missing or not instances:
        text = f"hold cells: FAIL, {len(instances)} instances, masters without Liberty: {' '.join(missing[:10])}"
        print(text)
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
        return 1

    # connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for index, (name, master, pins) in enumerate(instances):
        cell = cells[master]
        for pin, nets in pins.items():
            if pin not in cell["pins"]:
                print(f"hold cells: FAIL, {name} of {master} has no pin {pin} in the Liberty")
                return 1
            for net in nets:
                if cell["pins"][pin]["direction"] == "output":
                    drivers[net] = (index, pin)
                else:
                    loads[net].append((index, pin))

    def is_path_cell(index):
        cell = cells[instances[index][1]]
        return not cell["sequential"] and not cell["clock_gate"] and not cell["macro"] and any(
            pin["direction"] == "input" for pin in cell["pins"].values())

    def end_kind(load):
        if load[0] == "port":
            return "scan out" if load[1].startswith("scan_out") else "port out"
        index, pin = load
        cell = cells[instances[index][1]]
        role = cell["pins"][pin]["role"]
        if cell["clock_gate"]:
            return "clock gate enable" if pin == "GATE" else "scan enable"
        if cell["pins"][pin]["clock"]:
            return "clock pin"
        if role == "scan_in":
            return "scan data"
        if role == "scan_enable":
            return "scan enable"
        if pin in ("RESET_B", "SET_B"):
            return "asynchronous"
        if cell["macro"]:
            return "SRAM"
        return "data"

    def start_kind(driver):
        if driver[0] == "port":
            port = driver[1]
            if port.startswith("scan_in"):
                return "scan in"
            if port in ("scan_en", "test_mode"):
                return "test control"
            if port in ("rst_n", "ring_rst_n"):
                return "reset port"
            if port in ("clk", "ring_clk"):
                return "clock"
            return "port in"
        index, pin = driver
        cell = cells[instances[index][1]]
        if cell["clock_gate"]:
            return "clock"
        if cell["macro"]:
            return "SRAM"
        if cell["sequential"]:
            return "register"
        return "constant"

    # startpoints of every net, through combinational cells
    start_memo = {}

    def starts(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in start_memo and not expanded:
                continue
            driver = drivers.get(current)
            if driver is None:
                start_memo[current] = frozenset(["undriven"])
                continue
            if driver[0] == "port" or not is_path_cell(driver[0]):
                start_memo[current] = frozenset([start_kind(driver)])
                continue
            index = driver[0]
            cell = cells[instances[index][1]]
            inputs = [net_name for pin, nets in instances[index][2].items()
                      if cell["pins"][pin]["direction"] == "input" for net_name in nets]
            if expanded:
                kinds = set()
                for net_name in inputs:
                    kinds |= start_memo.get(net_name, frozenset(["loop"]))
                start_memo[current] = frozenset(kinds)
            else:
                start_memo[current] = frozenset(["loop"])
                stack.append((current, True))
                stack.extend((net_name, False) for net_name in inputs if net_name not in start_memo)
        return start_memo[net]

    def endpoints(net):
        found = set()
        seen = set()
        queue = collections.deque([net])
        while queue and len(seen) < arguments.limit:
            current = queue.popleft()
            for load in loads.get(current, []):
                if load[0] != "port" and is_path_cell(load[0]):
                    if load[0] in seen:
                        continue
                    seen.add(load[0])
                    name, master, pins = instances[load[0]]
                    for pin, nets in pins.items():
                        if cells[master]["pins"][pin]["direction"] == "output":
                            queue.extend(nets)
                else:
                    found.add(load)
        return found, bool(queue)

    # hold cells and their classes
    hold_cells = [index for index, (name, master, pins) in enumerate(instances)
                  if category(name, arguments.tag) == "hold repair"]
    serving = collections.Counter()
    primary = collections.Counter()
    primary_area = collections.Counter()
    primary_new = collections.Counter()
    pairs = collections.Counter()
    unresolved = []
    capped = 0
    for index in hold_cells:
        name, master, pins = instances[index]
        cell = cells[master]
        if not single_input(cell):
            unresolved.append(f"{name} ({master}) is no buffer or inverter")
            continue
        input_net = next(nets[0] for pin, nets in pins.items() if cell["pins"][pin]["direction"] == "input")
        output_net = next(nets[0] for pin, nets in pins.items() if cell["pins"][pin]["direction"] == "output")
        start_kinds = set(starts(input_net)) - {"constant", "loop"}
        found, cut = endpoints(output_net)
        capped += cut
        end_kinds = collections.Counter(end_kind(load) for load in found)
        if not start_kinds or not end_kinds:
            unresolved.append(f"{name}: startpoints {sorted(starts(input_net))}, {len(found)} endpoints")
            continue
        served = collections.Counter()
        for end, number in end_kinds.items():
            classes = {path_class(start, end) for start in start_kinds}
            for start in start_kinds:
                pairs[(start, end)] += 1
            for label in classes:
                served[label] += number
        for label in served:
            serving[label] += 1
        best = max(columns, key=lambda label: (served[label], -columns.index(label)))
        primary[best] += 1
        primary_area[best] += cell["area"]
        if base_names is not None and name not in base_names:
            primary_new[best] += 1

    # cells of every category
    by_category = collections.OrderedDict()
    for label in ["hold repair"] + [label for label, pattern in patterns[1:]] + \
            [f"change {tag}" for tag in arguments.tag] + ["netlist", "SRAM macros"]:
        by_category[label] = [0, 0.0, collections.Counter(), 0, 0.0]
    hold_in_hierarchy = 0
    delay_cells = collections.Counter()
    for name, master, pins in instances:
        label = "SRAM macros" if cells[master]["macro"] else category(name, arguments.tag)
        row = by_category[label]
        row[0] += 1
        row[1] += cells[master]["area"]
        row[2][master.replace("sky130_fd_sc_hd__", "")] += 1
        if base_names is not None and name not in base_names:
            row[3] += 1
            row[4] += cells[master]["area"]
        if re.match(r"sky130_fd_sc_hd__(dlygate|clkdlybuf)", master):
            delay_cells[label] += 1
        if label == "hold repair" and "/" in name:
            hold_in_hierarchy += 1

    lines = []
    lines.append(f"Hold cells of {arguments.netlist}")
    lines.append("")
    lines.append(f"{len(hold_cells)} hold cells: instances named hold followed by a number, {hold_in_hierarchy} of them")
    lines.append("inside a module's path (as u_stage0/u_update/hold123). Hold repair alone gives that name. Setup and")
    lines.append("electrical repair use the same buffer masters under names of their own, so the name and not the master")
    lines.append("tells them apart. Delay cells (dlygate, clkdlybuf) by origin: " +
                 ", ".join(f"{label} {number}" for label, number in delay_cells.most_common()) + ".")
    hold_row = by_category["hold repair"]
    lines.append(f"Area {hold_row[1]:.1f} um2. Masters: " +
                 ", ".join(f"{master} {number}" for master, number in hold_row[2].most_common()))
    lines.append("")
    lines.append("Hold cells by path class")
    lines.append(f"{'class':<22} {'serving':>8} {'primary':>8} {'primary_um2':>12}"
                 + (f" {'new_primary':>11}" if base_names is not None else ""))
    for label in columns:
        lines.append(f"{label:<22} {serving[label]:8d} {primary[label]:8d} {primary_area[label]:12.1f}"
                     + (f" {primary_new[label]:11d}" if base_names is not None else ""))
    lines.append(f"{'unresolved':<22} {len(unresolved):8d} {len(unresolved):8d}")
    lines.append("Each hold cell is traced back through combinational cells to its startpoints and forward to its")
    lines.append("endpoints; the classes it serves are those of every pair of a startpoint kind and an endpoint kind, so")
    lines.append("that a cell counts once in each column it serves. Its primary class is the one that most of its")
    lines.append("endpoints fall in, ties going to the column further left. Scan shift covers the scan data pins")
    lines.append("(SCD, the path that scan_en selects in shift mode), the scan_out ports and paths from scan_in; port")
    lines.append("covers input ports to registers or SRAMs and registers or SRAMs to output ports. Tie cells are no")
    lines.append("startpoint. Other holds the remaining pairs, listed below.")
    lines.append("")
    lines.append("Startpoint and endpoint kinds")
    lines.append(f"{'startpoint':<14} {'endpoint':<18} {'cells':>6}  class")
    for (start, end), number in sorted(pairs.items(), key=lambda item: -item[1]):
        lines.append(f"{start:<14} {end:<18} {number:6d}  {path_class(start, end)}")
    lines.append("")
    if unresolved:
        lines.append("Unresolved hold cells")
        lines.extend(f"    {item}" for item in unresolved[:20])
        lines.append("")
    lines.append("Cells by origin")
    header = f"{'origin':<38} {'cells':>7} {'area_um2':>11}"
    if base_names is not None:
        header += f" {'new':>6} {'new_um2':>9}"
    lines.append(header + "  masters")
    for label, (number, area, masters, new, new_area) in by_category.items():
        text = f"{label:<38} {number:7d} {area:11.1f}"
        if base_names is not None:
            text += f" {new:6d} {new_area:9.1f}"
        lines.append(text + "  " + ", ".join(f"{master} {amount}" for master, amount in masters.most_common(4)))
    lines.append("Origins go by instance name: hold repair hold*, setup repair rebuffer* (placement's timing repair and")
    lines.append("the repair after the tree and after routing) and remap* (logic that it rebuilt), electrical repair")
    lines.append("load_slew* and fanout*, clock tree clkbuf*, port buffers input*, output* and *_port, ring port")
    lines.append("buffers ring_mouth*, antenna diodes ANTENNA_*, spares spare_*; netlist is the rest, as synthesized")
    lines.append("and scan-inserted. Resized cells keep their names and count where they came from.")
    if base_names is not None:
        lines.append(f"New cells are those whose names {arguments.base} lacks; a change's own cells carry its tag.")
    lines.append("")
    lines.append("Not covered")
    lines.append("Timing: the classes come from the netlist's structure, not from the paths that the timer found short.")
    lines.append("Clock domains are not told apart, and each hold cell's cones are traced through every combinational")
    lines.append(f"cell{'' if not capped else f' (forward traces cut at {arguments.limit} cells: {capped})'}.")
    lines.append("")
    lines.append(f"hold cells: {len(hold_cells)} counted, {len(unresolved)} unresolved ({time.time() - started:.0f} s)")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
