#!/usr/bin/env python3
import argparse
import array
import bisect
import hashlib
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch_bound as screen

CheckError = screen.CheckError
JUDGED = ('clock', 'reset', 'sram')
CLASS_TITLES = {'clock': 'Clock nets', 'reset': 'Asynchronous set and reset nets', 'sram': 'SRAM controls'}
RAILS = ('low', 'high')
PROCESS = {'ss': 'ss', 'tt': 'tt', 'ff': 'ff'}

# stimulus times in ns: the victim's driver takes it to the other rail and back, registers store
# their value on that edge, their data turns, and then the aggressors switch. Each step lasts at least
# five time constants of the driver's Liberty holding resistance and the net's capacitance.
STEADY = 0.7
AFTER = 2.5
EDGE = 0.03
STEP_PS = 5
MARGIN_RAMP = 100


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[!'&|^*+()]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ('|', '+'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ('|', '+', ')'):
            if peek() in ('&', '*'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        terms = [unary()]
        while peek() == '^':
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def unary():
        if peek() == '!':
            take()
            return ('not', [unary()])
        token = take()
        if token == '(':
            node = disjunction()
            if take() != ')':
                raise CheckError('function %s: unbalanced parentheses' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('pin', token)
        else:
            raise CheckError('function %s: token %s' % (text, token))
        while peek() == "'":
            take()
            node = ('not', [node])
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise CheckError('function %s not read to its end' % text)
    return tree


def evaluate(tree, values):
    kind, body = tree
    if kind == 'const':
        return body
    if kind == 'pin':
        if body not in values:
            raise CheckError('function needs %s' % body)
        return values[body]
    results = [evaluate(node, values) for node in body]
    if kind == 'not':
        return 1 - results[0]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) % 2


def variables(tree):
    kind, body = tree
    if kind == 'pin':
        return {body}
    if kind == 'const':
        return set()
    found = set()
    for node in body:
        found |= variables(node)
    return found


# input assignments in a fixed order: scan pins low first, then fewest pins high
def assignments(pins):
    ordered = []
    for values in itertools.product((0, 1), repeat=len(pins)):
        scan = sum(value for pin, value in zip(pins, values) if pin.startswith('SC'))
        ordered.append((scan, sum(values), values))
    ordered.sort()
    return [dict(zip(pins, values)) for _, _, values in ordered]


class Cell:
    def __init__(self, group, library_kind):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.capacitance = {}
        for pin in group.children('pin'):
            name = pin.args[0]
            direction = pin.attributes.get('direction')
            if direction == 'input':
                self.inputs.append(name)
                self.capacitance[name] = float(pin.attributes.get('capacitance', '0'))
            elif direction == 'output':
                self.outputs[name] = pin.attributes.get('function')
        self.flop = None
        flops = group.children('ff')
        if library_kind == 'sram':
            self.kind = 'sram'
        elif 'diode' in self.name:
            self.kind = 'diode'
        elif 'clock_gating_integrated_cell' in group.attributes:
            self.kind = 'gate'
            self.gate_pins = {}
            for pin in group.children('pin'):
                for role in ('clock', 'enable', 'test', 'out'):
                    if pin.attributes.get('clock_gate_%s_pin' % role) == 'true':
                        self.gate_pins[role] = pin.args[0]
            if not {'clock', 'enable', 'out'} <= set(self.gate_pins):
                raise CheckError('clock gate %s without its clock, enable and output pins' % self.name)
        elif flops:
            self.kind = 'register'
            flop = flops[0]
            self.flop = {key: parse_function(flop.attributes[key]) for key in ('clocked_on', 'next_state')}
            for key in ('clear', 'preset'):
                if key in flop.attributes:
                    self.flop[key] = parse_function(flop.attributes[key])
            self.clock_pins = variables(self.flop['clocked_on'])
            self.async_pins = set()
            for key in ('clear', 'preset'):
                if key in self.flop:
                    self.async_pins |= variables(self.flop[key])
            self.data_pins = [pin for pin in self.inputs if pin not in self.clock_pins | self.async_pins]
            state = flop.args[0] if flop.args else 'IQ'
            inverse = flop.args[1] if len(flop.args) > 1 else 'IQN'
            self.observe = None
            for pin, function in sorted(self.outputs.items()):
                if function == state:
                    self.observe = (pin, 0)
                    break
                if function == inverse and self.observe is None:
                    self.observe = (pin, 1)
            if self.observe is None:
                raise CheckError('register %s has no output of its state' % self.name)
        elif group.children('latch') or group.children('statetable'):
            self.kind = 'latch'
        elif self.outputs and not self.inputs:
            self.kind = 'tie'
        elif len(self.outputs) == 1 and all(self.outputs.values()):
            self.kind = 'logic'
            self.output = next(iter(self.outputs))
            self.function = parse_function(self.outputs[self.output])
        else:
            self.kind = 'other'

    # other inputs at which the output follows the pin: (assignment, 1 if inverting)
    def sensitize(self, pin):
        others = [name for name in self.inputs if name != pin]
        for values in assignments(others):
            low = evaluate(self.function, dict(values, **{pin: 0}))
            high = evaluate(self.function, dict(values, **{pin: 1}))
            if low != high:
                return values, low
        raise CheckError('%s: output does not depend on %s' % (self.name, pin))

    # register inputs other than the clock and the set and reset pins that make the next state the given value
    def data_for(self, value, stored):
        for values in assignments(self.data_pins):
            if evaluate(self.flop['next_state'], dict(values, IQ=stored, IQN=1 - stored)) == value:
                return values
        raise CheckError('%s: no data inputs give next state %d' % (self.name, value))

    def async_inactive(self):
        for candidate in assignments(sorted(self.async_pins)):
            if all(evaluate(self.flop[key], candidate) == 0 for key in ('clear', 'preset') if key in self.flop):
                return candidate
        raise CheckError('%s: set and reset never both inactive' % self.name)

    # the value that an asynchronous pin forces when active, with the other asynchronous pins inactive
    def forced(self, pin):
        values = dict(self.async_inactive())
        values[pin] = 1 - values[pin]
        if 'clear' in self.flop and evaluate(self.flop['clear'], values):
            return 0, values[pin]
        if 'preset' in self.flop and evaluate(self.flop['preset'], values):
            return 1, values[pin]
        raise CheckError('%s: pin %s forces nothing' % (self.name, pin))


class Cells:
    def __init__(self, cell_library, sram_library):
        self.libraries = [(cell_library, 'cell'), (sram_library, 'sram')]
        self.cache = {}

    def get(self, name):
        if name not in self.cache:
            for library, kind in self.libraries:
                if name in library.cells:
                    self.cache[name] = Cell(library.cells[name], kind)
                    break
            else:
                raise CheckError('no Liberty cell %s' % name)
        return self.cache[name]


# the kit's cell netlist

RAIL_PINS = {'VPWR': 'vpwr', 'VPB': 'vpwr', 'KAPWR': 'vpwr', 'VGND': '0', 'VNB': '0'}


def read_cell_netlist(path):
    subcircuits = {}
    current = None
    lines = []
    with open(path) as channel:
        for raw in channel:
            if raw.startswith('+') and lines:
                lines[-1] = lines[-1].rstrip('\n') + ' ' + raw[1:]
            else:
                lines.append(raw)
    for line in lines:
        words = line.split()
        if not words or words[0].startswith('*'):
            continue
        if words[0].lower() == '.subckt':
            current = {'ports': words[2:], 'lines': [line.rstrip('\n')], 'devices': []}
            subcircuits[words[1]] = current
            continue
        if current is None:
            continue
        current['lines'].append(line.rstrip('\n'))
        if words[0].lower() == '.ends':
            current = None
        elif words[0][0] in 'Xx' and len(words) >= 6 and 'fet' in words[5]:
            current['devices'].append((words[1], words[2], words[3], 'p' if 'pfet' in words[5] else 'n'))
    return subcircuits


# nodes that a pin's transistors drive and that both an n and a p channel reach: the outputs of
# the pin's first stages
def first_stages(subcircuit, pin):
    kinds = {}
    for drain, gate, source, kind in subcircuit['devices']:
        for node in (drain, source):
            kinds.setdefault(node, set()).add(kind)
    nodes = set()
    for drain, gate, source, kind in subcircuit['devices']:
        if gate != pin:
            continue
        for node in (drain, source):
            if node not in RAIL_PINS and kinds[node] == {'n', 'p'}:
                nodes.add(node)
    return sorted(nodes)


# ngspice raw files

def read_raw(path):
    with open(path, 'rb') as channel:
        data = channel.read()
    marker = data.find(b'Binary:\n')
    if marker < 0:
        raise CheckError('%s: no binary section' % path)
    header = data[:marker].decode('ascii', 'replace').splitlines()
    count = points = None
    names = []
    in_variables = False
    for line in header:
        if line.startswith('No. Variables:'):
            count = int(line.split(':')[1])
        elif line.startswith('No. Points:'):
            points = int(line.split(':')[1])
        elif line.startswith('Flags:') and 'complex' in line:
            raise CheckError('%s: complex data' % path)
        elif line.startswith('Variables:'):
            in_variables = True
        elif in_variables and line.strip():
            names.append(line.split()[1].lower())
    if count is None or points is None or len(names) != count:
        raise CheckError('%s: header not understood' % path)
    values = array.array('d')
    values.frombytes(data[marker + 8:marker + 8 + 8 * count * points])
    if len(values) != count * points:
        raise CheckError('%s: %d values, %d expected' % (path, len(values), count * points))
    return {name: values[index::count] for index, name in enumerate(names)}


def run_deck(deck, timeout):
    folder, name = os.path.split(deck)
    log = deck[:-3] + '.log'
    raw = deck[:-3] + '.raw'
    if os.path.exists(raw):
        os.remove(raw)
    started = time.time()
    try:
        with open(log, 'w') as channel:
            status = subprocess.call(['ngspice', '-b', name], cwd=folder, stdout=channel, stderr=subprocess.STDOUT,
                                     timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, 'time-out after %d s' % timeout, time.time() - started
    except OSError as error:
        return None, 'ngspice not run: %s' % error, time.time() - started
    with open(log, errors='replace') as channel:
        text = channel.read()
    faults = [line.strip() for line in text.splitlines()
              if re.search(r'\berror\b|timestep too small|singular matrix|no convergence|aborted|'
                           r'could not find|unknown (model|subckt|parameter)', line, re.I)]
    if status != 0 or faults or not os.path.isfile(raw):
        return None, 'ngspice exit %s%s, see %s' % (status, ': ' + faults[0] if faults else '', log), \
            time.time() - started
    try:
        return read_raw(raw), None, time.time() - started
    except CheckError as error:
        return None, str(error), time.time() - started


def deck_head(title, corner):
    return ['* %s' % title,
            '.lib "%s" %s' % (corner['models'], corner['process']),
            '.include "%s"' % corner['cells_file'],
            '.temp %g' % corner['temperature'],
            '.options klu',
            'vsupply vpwr 0 %.4f' % corner['supply']]


def instance(name, subcircuit, ports, connections, label):
    nodes = []
    for port in ports:
        if port in RAIL_PINS:
            nodes.append(RAIL_PINS[port])
        elif port in connections:
            nodes.append(connections[port])
        else:
            raise CheckError('%s: pin %s of %s left unconnected' % (label, port, subcircuit))
    return 'x%s %s %s' % (name, ' '.join(nodes), subcircuit)


def level(value, supply):
    return '%.4f' % (supply * value)


def pwl(points, supply):
    return 'pwl(%s)' % ' '.join('%.4fn %s' % (moment, level(value, supply)) for moment, value in points)


# named stimulus nodes shared by every instance of a deck
def timeline(settle):
    toggle_start = 0.3
    toggle_end = toggle_start + settle
    data_turn = toggle_end + settle
    return {'toggle_start': toggle_start, 'toggle_end': toggle_end, 'data_turn': data_turn,
            'glitch_start': data_turn + STEADY}


def stimulus_sources(times):
    start, end, turn = times['toggle_start'], times['toggle_end'], times['data_turn']
    return {
        'toggle_high': [(0, 0), (start, 0), (start + EDGE, 1), (end, 1), (end + EDGE, 0)],
        'toggle_low': [(0, 1), (start, 1), (start + EDGE, 0), (end, 0), (end + EDGE, 1)],
        'turn_high': [(0, 0), (turn, 0), (turn + EDGE, 1)],
        'turn_low': [(0, 1), (turn, 1), (turn + EDGE, 0)],
    }


# next-stage noise margins

class Margins:
    def __init__(self, corner, cells, netlist, folder, timeout):
        self.corner = corner
        self.cells = cells
        self.netlist = netlist
        self.folder = folder
        self.timeout = timeout
        self.requests = {}
        self.values = {}
        self.faults = {}

    def request(self, cell_name, pin, held):
        key = (cell_name, pin, held)
        if key in self.requests or key in self.values:
            return key
        cell = self.cells.get(cell_name)
        supply = self.corner['supply']
        if cell.kind == 'sram':
            self.values[key] = (self.corner['sram_threshold'], 'SRAM threshold')
            return key
        if cell.kind == 'diode':
            self.values[key] = (None, 'diode')
            return key
        if cell.kind == 'register' and pin not in cell.clock_pins and pin not in cell.async_pins:
            self.values[key] = (None, 'register data pin')
            return key
        subcircuit = self.netlist.get(cell_name)
        if subcircuit is None:
            raise CheckError('no netlist for %s' % cell_name)
        stages = first_stages(subcircuit, pin)
        if not stages:
            raise CheckError('%s: no first stage found for pin %s' % (cell_name, pin))
        connections = {pin: 'in'}
        value = 0 if held == 'low' else 1
        used = set()
        expect = None
        toggle = False
        forcing = False
        if cell.kind == 'logic':
            values, _ = cell.sensitize(pin)
            connections.update({name: 'vpwr' if level_value else '0' for name, level_value in values.items()})
        elif cell.kind == 'gate':
            if pin != cell.gate_pins['clock']:
                raise CheckError('%s: no noise margin for clock gate pin %s' % (cell_name, pin))
            for name in cell.inputs:
                if name != pin:
                    connections[name] = 'vpwr' if name == cell.gate_pins['enable'] else '0'
            expect = ('out_' + cell.gate_pins['out'].lower(), value)
            toggle = True
        elif cell.kind == 'register':
            if pin in cell.async_pins:
                forced, active = cell.forced(pin)
                stored = forced if value == active else 1 - forced
                forcing = value == active
                for name in cell.clock_pins:
                    rising = evaluate(cell.flop['clocked_on'], {name: 1}) == 1
                    connections[name] = 'toggle_high' if rising else 'toggle_low'
                    used.add(connections[name])
            elif pin in cell.clock_pins:
                stored = 0
                toggle = True
            else:
                raise CheckError('%s: no noise margin for register data pin %s' % (cell_name, pin))
            for name, level_value in cell.async_inactive().items():
                connections.setdefault(name, 'vpwr' if level_value else '0')
            store = cell.data_for(stored, 1 - stored)
            turn = cell.data_for(1 - stored, stored)
            for name in cell.data_pins:
                if store[name] == turn[name]:
                    connections[name] = 'vpwr' if store[name] else '0'
                else:
                    connections[name] = 'turn_high' if turn[name] else 'turn_low'
                    used.add(connections[name])
            output, inverted = cell.observe
            expect = ('out_' + output.lower(), stored ^ inverted)
        else:
            raise CheckError('%s (%s): no noise margin for this kind of cell' % (cell_name, cell.kind))
        for output in cell.outputs:
            connections.setdefault(output, 'out_' + output.lower())
        tag = re.sub(r'\W', '_', '%s_%s_%s' % (cell_name.replace('sky130_fd_sc_hd__', ''), pin, held)).lower()
        deck = os.path.join(self.folder, 'margin_%s.sp' % tag)
        lines = deck_head('noise margin of %s pin %s held %s' % (cell_name, pin, held), self.corner)
        lines.append(instance('cell', cell_name, subcircuit['ports'], connections, cell_name))
        saved = ['v(xcell.%s)' % node.lower() if node not in subcircuit['ports'] else
                 'v(%s)' % connections[node] for node in stages]
        if expect:
            saved.append('v(%s)' % expect[0])
        if cell.kind == 'logic':
            step = supply / 400
            sweep = '0 %.4f %.5f' % (supply, step) if held == 'low' else '%.4f 0 -%.5f' % (supply, step)
            lines.append('vin in 0 %s' % level(value, supply))
            lines.append('.dc vin %s' % sweep)
        else:
            # a register or clock gate takes its state on a real edge first; the pin then ramps over
            # 100 ns, slow enough against the cell's own time constants to trace its DC curve
            times = timeline(STEADY)
            points = [(0, value)]
            if toggle:
                points += [(times['toggle_start'], value), (times['toggle_start'] + EDGE, 1 - value),
                           (times['toggle_end'], 1 - value), (times['toggle_end'] + EDGE, value)]
            points += [(times['glitch_start'], value), (times['glitch_start'] + MARGIN_RAMP, 1 - value)]
            lines.append('vin in 0 %s' % pwl(points, supply))
            sources = stimulus_sources(times)
            for name in sorted(used):
                lines.append('v%s %s 0 %s' % (name, name, pwl(sources[name], supply)))
            lines.append('.tran 0.05n %.4fn 0 0.05n' % (times['glitch_start'] + MARGIN_RAMP))
        lines += ['.save v(in) %s' % ' '.join(saved), '.control', 'run',
                  'write %s' % os.path.basename(deck)[:-3] + '.raw', '.endc', '.end']
        with open(deck, 'w') as channel:
            channel.write('\n'.join(lines) + '\n')
        self.requests[key] = (deck, stages, saved, expect, cell.kind != 'logic', forcing)
        return key

    def run(self, pool):
        futures = {key: pool.submit(run_deck, request[0], self.timeout) for key, request in sorted(self.requests.items())}
        supply = self.corner['supply']
        for key, future in futures.items():
            deck, stages, saved, expect, transient, forcing = self.requests[key]
            data, fault, _ = future.result()
            if fault:
                self.faults[key] = fault
                continue
            value = 0 if key[2] == 'low' else 1
            if transient:
                moments = data['time']
                window = [i for i in range(len(moments)) if moments[i] >= timeline(STEADY)['glitch_start'] * 1e-9]
                if expect:
                    start = data[('v(%s)' % expect[0])][window[0]]
                    if abs(start - supply * expect[1]) > 0.1 * supply:
                        self.faults[key] = '%s: %s at %.3f V when the ramp starts, not its stored level' % (
                            deck, expect[0], start)
                        continue
            else:
                window = list(range(len(data['v(in)'])))
            sweep = [data['v(in)'][i] for i in window]
            margin = None
            where = None
            for name, stage in zip(saved, stages):
                curve = [data[name.lower()][i] for i in window]
                point = unity_gain(sweep, curve, supply, value)
                if point is not None and (margin is None or point < margin):
                    margin, where = point, stage
            if margin is None and forcing:
                # a set or reset pin at its active level reaches no first stage that the forced state
                # leaves sensitive, so noise on it moves nothing up to the full swing
                self.values[key] = (supply, 'no first stage moves while the pin forces the state')
            elif margin is None:
                self.faults[key] = '%s: no first stage reaches a gain of one' % deck
            else:
                self.values[key] = (margin, 'gain of one at %s' % where)

    def get(self, key):
        if key in self.faults:
            raise CheckError('noise margin of %s/%s held %s: %s' % (key + (self.faults[key],)))
        return self.values[key]


# the distance from the held rail at which a curve first reaches a gain of one, on a grid of VDD/400
def unity_gain(sweep, curve, supply, held):
    pairs = sorted(zip([abs(point - held * supply) for point in sweep], curve))
    distances = [pair[0] for pair in pairs]
    values = [pair[1] for pair in pairs]
    step = supply / 400
    previous = None
    for index in range(401):
        distance = index * step
        position = bisect.bisect_left(distances, distance)
        if position == 0:
            sample = values[0]
        elif position >= len(distances):
            break
        else:
            left, right = distances[position - 1], distances[position]
            share = 0.0 if right == left else (distance - left) / (right - left)
            sample = values[position - 1] + share * (values[position] - values[position - 1])
        if previous is not None and abs(sample - previous) >= step:
            return distance - step / 2
        previous = sample
    return None


# one victim net

class Victim:
    def __init__(self, name, cls, figure, threshold):
        self.name = name
        self.cls = cls
        self.figure = figure
        self.threshold = threshold
        self.results = {}
        self.driver = '-'
        self.receivers = 0
        self.fault = None
        self.ground_caps = []
        self.settle_resistance = 1e3


def node_label(node, names):
    if node.startswith('*') and ':' in node:
        index, rest = node[1:].split(':', 1)
        return '%s%s%s' % (names.get(index, '?'), '/' if not rest.isdigit() else ':', rest)
    return node


def build_victim(victim, net, rail, corner, context, raw_name):
    by_pin, owner, names, records, driving, cells, netlist, margins = context
    supply = corner['supply']
    held = 0 if rail == 'low' else 1
    record = records[net.name]

    # node names
    nodes = set(net.conn)
    for left, right, _ in net.resistors:
        nodes.update((left, right))
    for own, _, _ in net.coupling:
        nodes.add(own)
    for node, _ in victim.ground_caps:
        nodes.add(node)
    spice = {node: 'n%d' % index for index, node in enumerate(sorted(nodes))}

    lines = deck_head('glitch on %s held %s at the %s corner' % (net.name, rail, corner['name']), corner)
    times = timeline(max(STEADY, 5e9 * victim.settle_resistance * (net.total + record.pins)))
    sources = stimulus_sources(times)
    used = set()

    # receivers
    receivers = []
    needs_toggle = False
    loads = []
    for node in sorted(net.conn):
        if node in net.driver:
            continue
        if node not in net.cells:
            raise CheckError('%s: load %s is not a cell pin' % (net.name, node_label(node, names)))
        index, pin = node[1:].split(':', 1)
        loads.append((node, names[index], pin, net.cells[node]))
    for number, (node, instance_name, pin, cell_name) in enumerate(loads):
        cell = cells.get(cell_name)
        tag = 'r%d' % number
        receiver = {'node': node, 'label': '%s/%s' % (instance_name, pin), 'cell': cell_name, 'kind': cell.kind,
                    'tag': tag}
        connections = {pin: spice[node]}
        if cell.kind == 'sram':
            lines.append('c%s %s 0 %.5ff' % (tag, spice[node], cell.capacitance[pin] * 1e3))
            receiver['judge'] = 'sram'
        elif cell.kind == 'diode':
            # the kit's diode netlist gives its area in units that the models' scale blows up into a
            # leak that pulls the net off its rail, so the diode is its Liberty capacitance
            lines.append('c%s %s 0 %.5ff' % (tag, spice[node], cell.capacitance[pin] * 1e3))
            receiver['judge'] = 'none'
        elif cell.kind == 'register':
            if pin in cell.clock_pins:
                needs_toggle = True
                stored = number % 2
                receiver['stored'] = stored
                store = cell.data_for(stored, 1 - stored)
                turn = cell.data_for(1 - stored, stored)
                for name in cell.data_pins:
                    if store[name] == turn[name]:
                        connections[name] = 'vpwr' if store[name] else '0'
                    else:
                        connections[name] = 'turn_high' if turn[name] else 'turn_low'
                        used.add(connections[name])
                for name, value in cell.async_inactive().items():
                    connections[name] = 'vpwr' if value else '0'
                receiver['check'] = 'clock pin, stored %d, data %d' % (stored, 1 - stored)
            elif pin in cell.async_pins:
                forced, active = cell.forced(pin)
                stored = forced if held == active else 1 - forced
                receiver['stored'] = stored
                store = cell.data_for(stored, 1 - stored)
                turn = cell.data_for(1 - stored, stored)
                for name in cell.data_pins:
                    if store[name] == turn[name]:
                        connections[name] = 'vpwr' if store[name] else '0'
                    else:
                        connections[name] = 'turn_high' if turn[name] else 'turn_low'
                        used.add(connections[name])
                for name, value in cell.async_inactive().items():
                    if name != pin:
                        connections[name] = 'vpwr' if value else '0'
                for name in cell.clock_pins:
                    # a rising edge for a rising-edge register and a falling one otherwise, both while
                    # the data is still the stored value
                    rising = evaluate(cell.flop['clocked_on'], {name: 1}) == 1
                    connections[name] = 'toggle_high' if rising else 'toggle_low'
                    used.add(connections[name])
                receiver['check'] = 'set or reset pin %s, stored %d' % ('active' if held == active else 'inactive',
                                                                      stored)
            else:
                # an edge-triggered register samples its data pins only at its clock edge, where noise
                # is a delay that the crosstalk bound covers: the pin loads the net and is not judged
                lines.append('c%s %s 0 %.5ff' % (tag, spice[node], cell.capacitance[pin] * 1e3))
                receiver['judge'] = 'none'
                receivers.append(receiver)
                continue
            output, inverted = cell.observe
            receiver['observe'] = '%s_%s' % (tag, output.lower())
            receiver['expect'] = receiver['stored'] ^ inverted
            for name in cell.outputs:
                connections[name] = '%s_%s' % (tag, name.lower())
            lines.append(instance(tag, cell_name, netlist[cell_name]['ports'], connections, cell_name))
            receiver['judge'] = 'register'
        elif cell.kind in ('logic', 'gate'):
            if cell.kind == 'gate':
                if pin != cell.gate_pins['clock']:
                    raise CheckError('%s: clock gate pin %s as a receiver is not simulated' % (net.name, pin))
                needs_toggle = True
                for name in cell.inputs:
                    if name != pin:
                        connections[name] = 'vpwr' if name == cell.gate_pins['enable'] else '0'
                output = cell.gate_pins['out']
                output_level = held
            else:
                values, inverting = cell.sensitize(pin)
                connections.update({name: 'vpwr' if value else '0' for name, value in values.items()})
                output = cell.output
                output_level = held ^ inverting
            output_node = '%s_%s' % (tag, output.lower())
            connections[output] = output_node
            for name in cell.outputs:
                connections.setdefault(name, '%s_%s' % (tag, name.lower()))
            lines.append(instance(tag, cell_name, netlist[cell_name]['ports'], connections, cell_name))

            # the output's own net as a lumped load, and its loads' noise margins
            next_net = by_pin.get('%s/%s' % (instance_name, output))
            load = 0.0
            next_keys = []
            if next_net is not None:
                next_record = records.get(next_net.name)
                load = next_net.total + (next_record.pins if next_record else 0.0)
                for next_node in sorted(next_net.conn):
                    if next_node in next_net.driver:
                        continue
                    if next_node not in next_net.cells:
                        raise CheckError('%s: next stage %s of %s is a port' % (net.name, next_node,
                                                                               receiver['label']))
                    next_pin = next_node.split(':', 1)[1]
                    next_keys.append(margins.request(next_net.cells[next_node], next_pin,
                                                     'high' if output_level else 'low'))
            lines.append('c%s %s 0 %.5ff' % (tag, output_node, max(load, 1e-16) * 1e15))
            receiver['observe'] = output_node
            receiver['expect'] = output_level
            receiver['next'] = sorted(set(next_keys))
            receiver['next_net'] = next_net.name if next_net is not None else '-'
            receiver['judge'] = 'stage'
        else:
            raise CheckError('%s: receiver %s (%s) is not simulated' % (net.name, cell_name, cell.kind))
        receivers.append(receiver)

    # driver
    if len(net.driver) != 1:
        raise CheckError('%s: %d drivers' % (net.name, len(net.driver)))
    driver_node = net.driver[0]
    if record.kind == 'port':
        if record.driver not in driving:
            raise CheckError('%s: input port without a driving cell in the constraints' % net.name)
        driver_cell_name, driver_pin = driving[record.driver]
        driver_label = 'port %s (%s)' % (record.driver, driver_cell_name.replace('sky130_fd_sc_hd__', ''))
    else:
        driver_cell_name, driver_pin = record.cell, record.port
        driver_label = driver_cell_name.replace('sky130_fd_sc_hd__', '')
    driver = cells.get(driver_cell_name)
    connections = {driver_pin: spice[driver_node]}
    toggle = 'toggle_high' if held == 0 else 'toggle_low'
    if driver.kind == 'logic':
        if len(driver.inputs) == 0:
            raise CheckError('%s: driver without inputs' % net.name)
        chosen = None
        for candidate in driver.inputs:
            try:
                chosen = (candidate,) + driver.sensitize(candidate)
                break
            except CheckError:
                continue
        if chosen is None:
            raise CheckError('%s: driver %s has no input that moves it' % (net.name, driver_cell_name))
        pin, values, inverting = chosen
        connections.update({name: 'vpwr' if value else '0' for name, value in values.items()})
        if needs_toggle:
            connections[pin] = toggle if not inverting else ('toggle_low' if held == 0 else 'toggle_high')
            used.add(connections[pin])
        else:
            connections[pin] = 'vpwr' if held ^ inverting else '0'
    elif driver.kind == 'gate':
        for name in driver.inputs:
            connections[name] = 'vpwr' if name == driver.gate_pins['enable'] else '0'
        # the gate's latch takes the enable while its clock is low, so a gate held high needs the toggle
        if needs_toggle:
            connections[driver.gate_pins['clock']] = toggle
            used.add(toggle)
        elif held:
            raise CheckError('%s: a clock gate held high without register or gate loads' % net.name)
        else:
            connections[driver.gate_pins['clock']] = '0'
    elif driver.kind == 'register':
        if needs_toggle:
            raise CheckError('%s: a register drives register clock pins, not simulated' % net.name)
        if driver.observe[0] != driver_pin:
            raise CheckError('%s: register driver pin %s is not its state output' % (net.name, driver_pin))
        stored = held ^ driver.observe[1]
        for name, value in driver.data_for(stored, 1 - stored).items():
            connections[name] = 'vpwr' if value else '0'
        for name, value in driver.async_inactive().items():
            connections[name] = 'vpwr' if value else '0'
        for name in driver.clock_pins:
            rising = evaluate(driver.flop['clocked_on'], {name: 1}) == 1
            connections[name] = 'toggle_high' if rising else 'toggle_low'
            used.add(connections[name])
    elif driver.kind == 'tie':
        function = driver.outputs.get(driver_pin)
        if function not in ('0', '1') or int(function) != held:
            return None
        if needs_toggle:
            raise CheckError('%s: a tie cell drives register clock pins' % net.name)
    else:
        raise CheckError('%s: driver %s (%s) is not simulated' % (net.name, driver_cell_name, driver.kind))
    for name in driver.outputs:
        connections.setdefault(name, 'driver_%s' % name.lower())
    lines.append(instance('driver', driver_cell_name, netlist[driver_cell_name]['ports'], connections,
                          driver_cell_name))

    # extracted network
    for number, (left, right, ohms) in enumerate(net.resistors):
        lines.append('rw%d %s %s %.6g' % (number, spice[left], spice[right], max(ohms, 1e-3)))
    for number, (node, farads) in enumerate(victim.ground_caps):
        if farads > 0:
            lines.append('cw%d %s 0 %.6gf' % (number, spice[node], farads * 1e15))

    # aggressors: one ramp for each neighbour net, applied at every node that couples to the victim,
    # all ending together
    aggressors = {}
    for own, other, farads in net.coupling:
        if farads <= 0:
            continue
        aggressors.setdefault(owner(other), []).append((own, farads))
    ramps = {}
    for position in sorted(aggressors):
        slew = context_slew(position, rail, corner)
        if slew is not None:
            ramps[position] = slew / corner['slew_span']
    longest = max(ramps.values()) if ramps else 0.0
    ramp_end = times['glitch_start'] + longest
    number = 0
    for position in sorted(aggressors):
        if position in ramps:
            start = ramp_end - ramps[position]
            node = 'a%d' % position
            rising = held == 0
            points = [(0, 1 - rising), (start, 1 - rising), (ramp_end, rising)]
            lines.append('va%d %s 0 %s' % (position, node, pwl(points, supply)))
        else:
            node = '0'
        for own, farads in aggressors[position]:
            lines.append('cc%d %s %s %.6gf' % (number, spice[own], node, farads * 1e15))
            number += 1

    for name in sorted(used):
        lines.append('v%s %s 0 %s' % (name, name, pwl(sources[name], supply)))

    # a stop time between two print steps ended one deck in 'timestep too small' at its very last point
    stop = math.ceil(1000 * (ramp_end + max(AFTER, times['data_turn'] - times['toggle_end']))) / 1000
    saved = sorted(set(spice.values())) + sorted(set(receiver['observe'] for receiver in receivers
                                                     if 'observe' in receiver))
    lines += ['.tran 1p %.4fn 0 %dp' % (stop, STEP_PS), '.save %s' % ' '.join('v(%s)' % node for node in saved),
              '.control', 'run', 'write %s' % raw_name, '.endc', '.end']
    plan = {'times': times, 'spice': spice, 'receivers': receivers, 'driver': driver_label, 'driver_node': driver_node,
            'aggressors': len(aggressors), 'ramped': len(ramps), 'stop': stop, 'ramp_end': ramp_end,
            'toggle': needs_toggle}
    return lines, plan


def context_slew(position, rail, corner):
    slews = corner['slews']
    if position not in slews:
        return None
    rise, fall = slews[position]
    return rise if rail == 'low' else fall


def judge_victim(victim, rail, plan, data, corner, margins, names):
    supply = corner['supply']
    time_axis = data.get('time')
    if time_axis is None or abs(time_axis[-1] - plan['stop'] * 1e-9) > 1e-12:
        raise CheckError('transient did not reach %.3f ns' % plan['stop'])
    start = max(i for i in range(len(time_axis)) if time_axis[i] <= plan['times']['glitch_start'] * 1e-9)

    def deviation(node):
        wave = data['v(%s)' % node] if 'v(%s)' % node in data else data[node]
        reference = wave[start]
        peak = max(abs(value - reference) for value in wave[start:])
        return reference, peak, wave

    held = 0 if rail == 'low' else 1
    reference, _, _ = deviation(plan['spice'][plan['driver_node']])
    if abs(reference - held * supply) > 0.05 * supply:
        raise CheckError('driver output at %.3f V before the glitch, not at its rail' % reference)
    worst_node, worst_peak = None, -1.0
    for node, spice in sorted(plan['spice'].items()):
        _, peak, _ = deviation(spice)
        if peak > worst_peak:
            worst_node, worst_peak = node, peak

    outcomes = []
    for receiver in plan['receivers']:
        _, pin_peak, _ = deviation(plan['spice'][receiver['node']])
        outcome = {'label': receiver['label'], 'cell': receiver['cell'], 'pin_peak': pin_peak}
        if receiver['judge'] == 'none':
            continue
        if receiver['judge'] == 'sram':
            outcome['margin'] = corner['sram_threshold'] - pin_peak
            outcome['detail'] = 'pin %.3f V against %.3f V' % (pin_peak, corner['sram_threshold'])
        elif receiver['judge'] == 'register':
            reference, peak, wave = deviation(receiver['observe'])
            expect = receiver['expect'] * supply
            if abs(reference - expect) > 0.1 * supply:
                raise CheckError('%s holds %.3f V before the glitch, not its stored value' % (receiver['label'],
                                                                                          reference))
            final = wave[-1]
            flipped = abs(final - expect) > 0.1 * supply
            outcome['margin'] = (0.5 * supply - peak) if not flipped else -abs(final - expect)
            outcome['detail'] = '%s, output moves %.3f V%s' % (receiver['check'], peak,
                                                               ', state lost' if flipped else '')
        else:
            reference, peak, _ = deviation(receiver['observe'])
            expect = receiver['expect'] * supply
            if abs(reference - expect) > 0.1 * supply:
                raise CheckError('%s output at %.3f V before the glitch, not at its rail' % (receiver['label'],
                                                                                         reference))
            limits = [margins.get(key) for key in receiver['next']]
            limits = [(value, key) for (value, _), key in zip(limits, receiver['next']) if value is not None]
            if not limits:
                outcome['margin'] = None
                outcome['detail'] = 'output %.3f V, no receiving next stage on %s' % (peak, receiver['next_net'])
            else:
                limit, key = min(limits)
                outcome['margin'] = limit - peak
                outcome['detail'] = 'output %.3f V against %.3f V of %s/%s' % (
                    peak, limit, key[0].replace('sky130_fd_sc_hd__', ''), key[1])
        outcomes.append(outcome)
    judged = [outcome for outcome in outcomes if outcome.get('margin') is not None]
    worst = min(judged, key=lambda outcome: outcome['margin']) if judged else None
    return {
        'peak': worst_peak,
        'peak_node': node_label(worst_node, names),
        'worst': worst,
        'receivers': outcomes,
        'passed': all(outcome['margin'] > 0 for outcome in judged),
        'judged': len(judged),
    }


# the screen's report: nets over their threshold at each corner, with their figures

def read_screen_report(path, corners):
    with open(path) as channel:
        text = channel.read()
    flagged = {name: {} for name, _, _, _ in corners}
    counts = {}
    for cls in JUDGED:
        title = CLASS_TITLES[cls]
        start = text.find('\n%s\n' % title)
        if start < 0:
            raise CheckError('%s: no section %s' % (path, title))
        end = min([position for position in (text.find('\n%s\n' % other, start + 1)
                                               for other in list(CLASS_TITLES.values()) + ['Data nets'])
                   if position > start] or [len(text)])
        section = text[start:end]
        for corner in flagged:
            match = re.search(r'^%s: (\d+) nets, (\d+) over their threshold' % corner, section, re.M)
            if not match:
                raise CheckError('%s: no %s summary at the %s corner' % (path, cls, corner))
            count = int(match.group(2))
            counts[(cls, corner)] = count
            listed = {}
            if count:
                block = re.search(r'^%s: .*?^over their threshold \(%d\):\n((?:  [^\n]*\n)+)' % (corner, count),
                                  section, re.M | re.S)
                if not block:
                    raise CheckError('%s: no list of the %d %s nets over at the %s corner' % (path, count, cls,
                                                                                             corner))
                for name, figure, threshold in re.findall(r'(\S+) ([0-9.]+)/([0-9.]+)', block.group(1)):
                    listed[name] = (float(figure), float(threshold))
                if len(listed) != count:
                    raise CheckError('%s: %d %s nets listed at the %s corner, %d counted' % (
                        path, len(listed), cls, corner, count))
            for name, (figure, threshold) in listed.items():
                flagged[corner][name] = (cls, figure, threshold)
    return flagged, counts


def read_pending(path, layout):
    pending = {}
    if path and os.path.isfile(path):
        with open(path) as channel:
            for row in channel:
                match = re.match(r'^glitch-sim\s+([^.\s]+)\.(\S+)\s*(.*)$', row)
                if match and match.group(1) == layout:
                    pending[match.group(2)] = match.group(3).strip()
    return pending


def corner_settings(name, liberty_path, library, models, cells_file):
    match = re.search(r'__(tt|ss|ff)_(n?\d+)C_(\d)v(\d+)$', library.name)
    if not match:
        raise CheckError('%s: process, temperature and supply not in the library name %s' % (liberty_path,
                                                                                             library.name))
    supply = library.voltages.get('VPWR')
    named = float('%s.%s' % (match.group(3), match.group(4)))
    if supply is None or abs(supply - named) > 1e-6:
        raise CheckError('%s: VPWR %s against %s in its name' % (liberty_path, supply, named))
    return {
        'name': name,
        'process': PROCESS[match.group(1)],
        'temperature': float(match.group(2).replace('n', '-')),
        'supply': supply,
        'models': models,
        'cells_file': cells_file,
        'slew_span': (library.upper - library.lower) / 100.0 / library.derate,
    }


def prepare_spef(path):
    nets, names = screen.read_spef(path)
    owner = screen.resolve_owners(nets, path)
    return nets, names, owner


def ground_caps(spef_path, wanted):
    caps = {}
    unit = None
    with open(spef_path) as channel:
        current = None
        section = None
        for line in channel:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                unit = float(fields[1]) * screen.UNITS[fields[2].upper()]
                continue
            if line.startswith('*D_NET'):
                if unit is None:
                    raise CheckError('%s: no capacitance unit before the nets' % spef_path)
                index = line.split()[1]
                current = index if index in wanted else None
                section = None
                caps_here = []
                if current:
                    caps[current] = caps_here
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES') or line.startswith('*END'):
                section = None
                if line.startswith('*END'):
                    current = None
                continue
            if section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    caps_here.append((fields[1], float(fields[2]) * unit))
    return caps


def simulate_corner(corner_name, liberty_path, spef_path, data_path, arguments, flagged, outcome, text, pool,
                    statistics):
    started = time.time()
    cell_library = screen.read_liberty(liberty_path)
    sram_library = screen.read_liberty(arguments.sram_liberty)
    folder = os.path.join(arguments.work, corner_name)
    os.makedirs(folder)
    with open(os.path.join(folder, '.spiceinit'), 'w') as channel:
        channel.write('set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n')
    corner = corner_settings(corner_name, liberty_path, cell_library, arguments.models, 'cells.sp')
    corner['sram_threshold'] = corner['supply'] * min(cell_library.lower, sram_library.lower) / 100.0
    cells = Cells(cell_library, sram_library)
    netlist = read_cell_netlist(arguments.cell_netlist)
    records, classes, _, driving, _ = screen.read_session(data_path)
    nets, names, owner = prepare_spef(spef_path)
    by_name = {net.name: net for net in nets}
    by_pin = {}
    for net in nets:
        for node in net.driver:
            if node.startswith('*') and ':' in node:
                index, pin = node[1:].split(':', 1)
                by_pin['%s/%s' % (names[index], pin)] = net

    # aggressor slews as the screen takes them: the timer's, else the fastest table entry at the load;
    # nets that tie cells hold never switch
    slews = {}
    libraries = screen.Libraries(cell_library, sram_library)
    for position, net in enumerate(nets):
        record = records.get(net.name)
        if record is None:
            raise CheckError('%s: net %s not in %s' % (spef_path, net.name, data_path))
        if record.rise > 0 and record.fall > 0:
            slews[position] = (record.rise, record.fall)
            continue
        if record.kind == 'pin':
            cell, port = record.cell, record.port
        elif record.kind == 'port' and record.driver in driving:
            cell, port = driving[record.driver]
        else:
            raise CheckError('net %s has no driver for its slew' % net.name)
        fastest = libraries.find(cell).fastest_transitions(cell, port, (record.pins + net.ground) * 1e12)
        if fastest is not None:
            slews[position] = fastest
    corner['slews'] = slews

    # the victims of this corner, with their ground capacitors node by node
    victims = []
    for name, (cls, figure, threshold) in sorted(flagged.items()):
        if arguments.nets and not re.search(arguments.nets, name):
            continue
        if name not in by_name:
            raise CheckError('%s: flagged net %s not extracted' % (spef_path, name))
        if name not in classes[cls]:
            raise CheckError('%s: flagged net %s is not a %s net in %s' % (spef_path, name, cls, data_path))
        victims.append(Victim(name, cls, figure, threshold))
    wanted = {'*' + by_name[victim.name].index for victim in victims}
    grounds = ground_caps(spef_path, wanted)
    for victim in victims:
        victim.ground_caps = grounds.get('*' + by_name[victim.name].index, [])
        record = records[victim.name]
        cell, port = (record.cell, record.port) if record.kind == 'pin' else driving.get(record.driver, ('', ''))
        if cell in cell_library.cells:
            resistances = cell_library.holding_resistances(cell, port)
            if resistances:
                victim.settle_resistance = max(resistances)

    # the kit's netlist of every cell that a deck can name
    needed = set()
    for victim in victims:
        net = by_name[victim.name]
        needed.update(net.cells.values())
        record = records[victim.name]
        needed.add(record.cell if record.kind == 'pin' else driving.get(record.driver, ('', ''))[0])
        for node in net.conn:
            if node in net.driver or node not in net.cells:
                continue
            index, pin = node[1:].split(':', 1)
            for output in cells.get(net.cells[node]).outputs:
                following = by_pin.get('%s/%s' % (names[index], output))
                if following is not None:
                    needed.update(following.cells.values())
    needed = sorted(name for name in needed if name and name in netlist)
    with open(os.path.join(folder, 'cells.sp'), 'w') as channel:
        for name in needed:
            channel.write('\n'.join(netlist[name]['lines']) + '\n\n')

    margins = Margins(corner, cells, netlist, folder, arguments.timeout)
    context = (by_pin, owner, names, records, driving, cells, netlist, margins)

    # decks
    jobs = []
    for victim in victims:
        net = by_name[victim.name]
        record = records[victim.name]
        victim.receivers = sum(1 for node in net.conn if node not in net.driver and node in net.cells
                               and cells.get(net.cells[node]).kind != 'diode')
        tag = '%s_%s' % (re.sub(r'\W+', '_', victim.name).strip('_')[:60],
                         hashlib.sha1(victim.name.encode()).hexdigest()[:6])
        for rail in RAILS:
            try:
                deck = os.path.join(folder, '%s_%s.sp' % (tag, rail))
                built = build_victim(victim, net, rail, corner, context, os.path.basename(deck)[:-3] + '.raw')
            except CheckError as error:
                victim.fault = str(error)
                break
            if built is None:
                victim.results[rail] = None
                continue
            lines, plan = built
            with open(deck, 'w') as channel:
                channel.write('\n'.join(lines) + '\n')
            victim.driver = plan['driver']
            jobs.append((victim, rail, plan, deck))

    margins.run(pool)
    futures = [(victim, rail, plan, deck, pool.submit(run_deck, deck, arguments.timeout))
               for victim, rail, plan, deck in jobs]
    for victim, rail, plan, deck, future in futures:
        data, fault, seconds = future.result()
        statistics['decks'] += 1
        statistics['cpu'] += seconds
        if fault:
            victim.results[rail] = {'fault': fault}
            continue
        try:
            victim.results[rail] = judge_victim(victim, rail, plan, data, corner, margins, names)
        except CheckError as error:
            victim.results[rail] = {'fault': '%s: %s' % (deck, error)}
    statistics['margin_decks'] += len(margins.requests)

    text.append('%s corner: %s, %s models at %g C, VDD %.2f V, ramps of slew / %.2f, %d nets simulated, %d '
                'next-stage margins, %.0f s' % (corner_name, cell_library.name, corner['process'],
                                                 corner['temperature'], corner['supply'], corner['slew_span'],
                                                 len(victims), len(margins.requests), time.time() - started))
    return corner, victims, margins


ROW = '%-44s %-4s %-14s %4s %7s %7s %-26s %7s %-30s %8s %-4s'
HEADER = ROW % ('net', 'rail', 'driver', 'rcv', 'screen', 'peak_V', 'at node', 'rcv_V', 'worst receiver',
                'margin_V', 'ok')


def shorten(text, width):
    return text if len(text) <= width else '...' + text[-(width - 3):]


def report_corner(corner, victims, margins, outcome, text, sections):
    supply = corner['supply']
    for cls in JUDGED:
        members = [victim for victim in victims if victim.cls == cls]
        lines = sections[cls]
        lines.append('%s corner, VDD %.2f V: %d nets' % (corner['name'], supply, len(members)))
        if not members:
            outcome.verdict('%s_%s' % (cls, corner['name']), True, 'no net over the screen\'s threshold')
            lines.append('')
            continue
        lines.append(HEADER)
        failing = []
        consistency = []
        faults = []
        worst_margin = None
        worst_peak = None
        for victim in members:
            if victim.fault:
                faults.append('%s: %s' % (victim.name, victim.fault))
                lines.append('%-44s not simulated: %s' % (shorten(victim.name, 44), victim.fault))
                continue
            for rail in RAILS:
                result = victim.results.get(rail)
                if result is None:
                    lines.append(ROW % (shorten(victim.name, 44), rail, victim.driver[:14], victim.receivers,
                                        '%.3f' % victim.figure, '-', 'tie cell holds the other rail', '-', '-',
                                        '-', '-'))
                    continue
                if 'fault' in result:
                    faults.append('%s %s: %s' % (victim.name, rail, result['fault']))
                    lines.append('%-44s %-4s failed to simulate: %s' % (shorten(victim.name, 44), rail,
                                                                       result['fault']))
                    continue
                worst = result['worst']
                over = result['peak'] > victim.figure + 0.0005
                ok = result['passed'] and not over
                if not result['passed']:
                    failing.append((victim, rail, result))
                if over:
                    consistency.append('%s %s: simulated %.3f V at %s above the screen\'s %.3f V' % (
                        victim.name, rail, result['peak'], result['peak_node'], victim.figure))
                if worst is not None and (worst_margin is None or worst['margin'] < worst_margin[0]):
                    worst_margin = (worst['margin'], victim.name, rail, worst)
                if worst_peak is None or result['peak'] > worst_peak[0]:
                    worst_peak = (result['peak'], victim.name, rail)
                lines.append(ROW % (
                    shorten(victim.name, 44), rail, victim.driver[:14], victim.receivers, '%.3f' % victim.figure,
                    '%.3f' % result['peak'], shorten(result['peak_node'], 26),
                    '%.3f' % worst['pin_peak'] if worst else '-',
                    shorten('%s %s' % (worst['label'], worst['cell'].replace('sky130_fd_sc_hd__', '')), 30)
                    if worst else 'none judged',
                    '%.3f' % worst['margin'] if worst else '-', 'pass' if ok else 'FAIL'))
                if worst is not None:
                    lines.append('%-44s      worst receiver: %s' % ('', worst['detail']))
        simulated = sum(1 for victim in members if not victim.fault and all(
            result is None or 'fault' not in result for result in victim.results.values()))
        summary = '%d of %d nets simulated at both rails, %d net rails over a receiver\'s limit' % (
            simulated, len(members), len(failing))
        if worst_peak:
            summary += ', largest peak %.3f V on %s held %s' % worst_peak
        if worst_margin:
            summary += ', least margin %.3f V at %s (%s held %s)' % (
                worst_margin[0], worst_margin[3]['label'], worst_margin[1], worst_margin[2])
        lines.append('summary: ' + summary)
        if failing:
            lines.append('over a receiver\'s limit: %s' % ', '.join(
                '%s %s (%.3f V at %s)' % (victim.name, rail, result['worst']['margin'], result['worst']['label'])
                for victim, rail, result in failing))
        lines.append('')
        outcome.verdict('simulation', not faults, '%s %s: %s' % (
            corner['name'], cls, '; '.join(faults[:3]) + (' ...' if len(faults) > 3 else '') if faults
            else '%d decks converged' % sum(len(victim.results) for victim in members)))
        outcome.verdict('consistency', not consistency, '%s %s: %s' % (
            corner['name'], cls, '; '.join(consistency) if consistency else
            'the screen\'s figure is at or above the simulated peak on every net'))
        detail = summary
        if failing:
            names_listed = sorted(set(victim.name for victim, _, _ in failing))
            detail += ', failing: %s' % ', '.join(names_listed[:6]) + (', ...' if len(names_listed) > 6 else '')
        outcome.verdict('%s_%s' % (cls, corner['name']), not failing and not faults, detail,
                        may_stay_open=not faults and not consistency)


METHOD = """Method
Each net that the glitch screen puts over its threshold at a corner is simulated in ngspice at that corner
with the kit's device models (process section, temperature and the library's VPWR). The deck holds the
net's extracted resistors and ground capacitors, every coupling capacitor, the driver and every receiving
cell as the kit's cell netlist, and ideal supplies. The driver's inputs hold the net at a rail, low against
rising aggressors and high against falling ones, and both rails are simulated. An input port takes the
driving cell of the constraints. Every neighbour net is a linear ramp applied at the far node of each of its
coupling capacitors, with no wire resistance of its own, lasting its 20-80% slew from the screen's timer data
over 0.6 (the fastest table entry where the timer gives none); nets that tie cells hold stay grounded. The
ramps end together, at the moment where each one's own peak falls; no other alignment is searched and no
timing window is applied.
Before the glitch, a driver of a net with register clock pins or clock gates takes the net to the other
rail and back, so that each register stores a value on a real clock edge and each clock gate takes its
enable. Registers on one net alternate between a stored 0 and 1, and their data inputs then turn to the
opposite value. A register on a set or reset net stores, on its own clock edge, the value opposite to what
the pin forces, or holds the forced value while the net is held at the pin's active level. Each of these
steps lasts 0.7 ns or five time constants of the driver's Liberty holding resistance and the net's
capacitance, whichever is longer, and the ramps start 0.7 ns after the data turns.
The peak is the largest deviation of any node of the victim from its value when the ramps start."""

RECEIVERS = """Receivers
register clock, set or reset pin: the register's output (Q, or its complement) must stay on its side of
  VDD/2 and end within 10% of VDD of the stored value; its margin is VDD/2 less the output's deviation.
buffer, inverter, gate or clock gate (enable held on): the cell drives a capacitance equal to its output
  net's extracted total and pin load, and the deviation of its output must stay below the noise margin of
  every cell on that net. The noise margin is the input voltage, from the held rail, at which the output
  of a first stage of the next cell (a node that the pin's transistors drive and that both an n and a p
  channel reach) has a gain of one at the corner, with the cell's other inputs at values that let the pin
  through: an ngspice DC sweep for gates, and for registers and clock gates a 100 ns ramp after a clock
  edge that sets their state. For a buffer that is its input inverter, whose gain reaches one before the
  buffer's own gain does. A set or reset pin at its active level moves no first stage while it forces the
  state, and its margin is the full supply. An SRAM pin on that net takes the SRAM threshold below.
SRAM clock and control pin: the macro's input stages are not cut out of its netlist; the pin is its
  Liberty capacitance, and the peak at the pin must stay below the screen's 10% of VDD.
antenna diode: its Liberty capacitance loads the net, and it is not judged. The kit's netlist gives the
  diode's area in units that the device models' scale turns into a large leak.
register data pin: its Liberty capacitance loads the net, and it is not judged, here or as a next stage.
  An edge-triggered register samples it only at its clock edge, where noise is a delay that the
  crosstalk bound covers.
A net passes at a rail when every judged receiver has a positive margin. The screen must bound the
simulation: a simulated peak above the screen's figure for the net fails the check."""

NOT_MODELLED = """Not modelled
Timing windows and aggressor alignment beyond ramps that end together; aggressor wire resistance and the
aggressors' own drivers (each is an ideal ramp); the extractor's couplings below its threshold; the SRAM's
input stages; supply, substrate and inductive noise; noise carried through the driver from its inputs;
receivers beyond the first stage except through the noise margin of the next cell; other modes than the
functional one, whose slews the screen's timer data gives."""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', action='append', required=True, metavar='NAME:LIBERTY:SPEF:DATA')
    parser.add_argument('--screen-report', required=True)
    parser.add_argument('--sram-liberty', required=True)
    parser.add_argument('--cell-netlist', required=True)
    parser.add_argument('--models', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--layout', default='osrad')
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--jobs', type=int, default=5)
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--nets', default='', help='simulate only the flagged nets whose names match this pattern')
    arguments = parser.parse_args()
    corners = []
    for item in arguments.corner:
        parts = item.split(':')
        if len(parts) != 4:
            parser.error('--corner wants NAME:LIBERTY:SPEF:DATA, not %s' % item)
        corners.append(parts)

    started = time.time()
    outcome = screen.Outcome(read_pending(arguments.pending, arguments.layout))
    text = ['Glitch simulation of %s' % arguments.layout, '']
    sections = {cls: [] for cls in JUDGED}
    statistics = {'decks': 0, 'margin_decks': 0, 'cpu': 0.0}
    corner_lines = []
    try:
        # inputs: the screen's report and data must be newer than the extraction they read
        missing = [path for path in [arguments.screen_report, arguments.sram_liberty, arguments.cell_netlist,
                                     arguments.models] + [path for _, liberty, spef, data in corners
                                                          for path in (liberty, spef, data)]
                   if not os.path.isfile(path)]
        stale = []
        if not missing:
            for _, _, spef, data in corners:
                for path in (data, arguments.screen_report):
                    if os.path.getmtime(path) < os.path.getmtime(spef):
                        stale.append('%s older than %s' % (path, spef))
        tool = shutil.which('ngspice')
        if tool is None:
            missing.append('ngspice')
        outcome.verdict('inputs', not missing and not stale, 'missing %s' % ', '.join(missing) if missing else
                        '; '.join(stale) if stale else 'screen report, %d extractions with the screen\'s timer '
                        'data, Liberty, cell netlist and models' % len(corners))
        if not missing and not stale:
            flagged, counts = read_screen_report(arguments.screen_report, corners)
            if arguments.nets:
                outcome.verdict('partial', False, 'only the flagged nets that match %s are simulated' % arguments.nets)
            if os.path.isdir(arguments.work):
                shutil.rmtree(arguments.work)
            os.makedirs(arguments.work)
            results = []
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                for name, liberty, spef, data in corners:
                    try:
                        results.append(simulate_corner(name, liberty, spef, data, arguments, flagged[name], outcome,
                                                       corner_lines, pool, statistics))
                    except CheckError as error:
                        outcome.verdict('corner', False, '%s: %s' % (name, error))
            for corner, victims, margins in results:
                report_corner(corner, victims, margins, outcome, text, sections)

            text.append('Read')
            text.append('screen report %s' % arguments.screen_report)
            for name, liberty, spef, data in corners:
                text.append('%-8s %s, timer data %s, %s' % (name, spef, data, liberty))
            text.append('SRAM view %s' % arguments.sram_liberty)
            text.append('cell netlist %s' % arguments.cell_netlist)
            text.append('device models %s' % arguments.models)
            text.append('ngspice %s' % tool)
            text.append('')
            text.extend(METHOD.splitlines())
            text.append('')
            text.extend(RECEIVERS.splitlines())
            text.append('')
            text.append('Corners')
            text.extend(corner_lines)
            text.append('')
            text.append('Noise margins of next stages, V from the held rail')
            for corner, victims, margins in results:
                for key in sorted(set(margins.values) | set(margins.faults)):
                    if key in margins.faults:
                        text.append('%-8s %-34s %-6s %-4s fault: %s' % (corner['name'], key[0], key[1], key[2],
                                                                      margins.faults[key]))
                    elif margins.values[key][0] is not None:
                        text.append('%-8s %-34s %-6s %-4s %.3f  %s' % (
                            corner['name'], key[0].replace('sky130_fd_sc_hd__', ''), key[1], key[2],
                            margins.values[key][0], margins.values[key][1]))
            text.append('')
            for cls in JUDGED:
                text.append(CLASS_TITLES[cls])
                text.extend(sections[cls])
            text.extend(NOT_MODELLED.splitlines())
            text.append('')
    except CheckError as error:
        outcome.verdict('crash', False, str(error))
    except Exception as error:
        traceback.print_exc()
        outcome.verdict('crash', False, '%s: %s' % (type(error).__name__, error))

    for item, reason in sorted(outcome.pending.items()):
        if len(reason.split()) < 3:
            outcome.verdict('pending', False, 'the row glitch-sim %s.%s needs its reason, in three words or more'
                            % (arguments.layout, item))
        elif item not in outcome.failing:
            outcome.verdict('pending', False, 'nothing fails under the row glitch-sim %s.%s: remove the row'
                            % (arguments.layout, item))
    text.append('run time %.0f s, %d transient decks and %d noise-margin decks on %d ngspice processes of one '
                'thread each' % (time.time() - started, statistics['decks'], statistics['margin_decks'],
                                 arguments.jobs))
    text.append('')
    text.append('Result')
    closing = 'glitch sim: %s, %d passed, %d failed, %d open' % (
        'FAIL' if outcome.failed else 'PASS', outcome.passed, outcome.failed, outcome.open)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report + '.part', 'w') as channel:
            channel.write('\n'.join(text + outcome.lines + [closing]) + '\n')
        os.replace(arguments.report + '.part', arguments.report)
    except OSError as error:
        outcome.verdict('report', False, 'not written: %s' % error)
        closing = closing.replace('PASS', 'FAIL')
    print('\n'.join(['Result'] + outcome.lines + [closing]))
    return 1 if outcome.failed else 0


if __name__ == '__main__':
    sys.exit(main())
