#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor

LISTED = 10
HISTOGRAM_EDGES = (5, 10, 15, 20, 30, 50)
JUDGED = ('clock', 'reset', 'sram')
CLASS_TITLES = {
    'clock': 'Clock nets',
    'reset': 'Asynchronous set and reset nets',
    'sram': 'SRAM controls',
    'data': 'Data nets',
}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"\[]+(?:\[[^\]]*\])*|[(){};:,]')


class Group:
    __slots__ = ('kind', 'args', 'attributes', 'groups')

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group_body(tokens, position, group, path):
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            return position + 1
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            end = position + 2
            while end < count and tokens[end] not in (';', '}'):
                end += 1
            group.attributes[token] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end
            continue
        if following == '(':
            end = position + 2
            args = []
            while end < count and tokens[end] != ')':
                if tokens[end] != ',':
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == '{':
                child = Group(token, args)
                position = parse_group_body(tokens, end + 1, child, path)
                group.groups.append(child)
            else:
                group.attributes.setdefault(token, []).append(args)
                position = end
            continue
        raise CheckError('%s: unexpected Liberty token %r' % (path, token))
    if group.kind != 'top':
        raise CheckError('%s: group %s(%s) not closed' % (path, group.kind, ','.join(group.args)))
    return position


def read_liberty(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    top = Group('top', [])
    parse_group_body(LIBERTY_TOKEN.findall(text), 0, top, path)
    libraries = top.children('library')
    if len(libraries) != 1:
        raise CheckError('%s: %d library groups' % (path, len(libraries)))
    return Library(path, libraries[0])


def numbers(text):
    return [float(value) for value in text.replace(',', ' ').split()]


class Library:
    def __init__(self, path, group):
        self.path = path
        self.name = group.args[0]
        attributes = group.attributes
        if attributes.get('time_unit') != '1ns':
            raise CheckError('%s: time unit %s, not 1ns' % (path, attributes.get('time_unit')))
        load_unit = attributes.get('capacitive_load_unit', [['?', '?']])[0]
        if float(load_unit[0]) != 1.0 or load_unit[1].lower() != 'pf':
            raise CheckError('%s: capacitive load unit %s' % (path, ' '.join(load_unit)))
        self.nom_voltage = float(attributes['nom_voltage'])
        self.voltages = {args[0]: float(args[1]) for args in attributes.get('voltage_map', [])}
        self.lower = min(float(attributes['slew_lower_threshold_pct_rise']),
                         float(attributes['slew_lower_threshold_pct_fall']))
        self.upper = max(float(attributes['slew_upper_threshold_pct_rise']),
                         float(attributes['slew_upper_threshold_pct_fall']))
        self.derate = float(attributes.get('slew_derate_from_library', '1'))
        self.templates = {}
        for template in group.children('lu_table_template'):
            variables = [template.attributes.get('variable_%d' % i) for i in (1, 2)]
            indexes = [numbers(template.attributes['index_%d' % i][0][0]) if 'index_%d' % i in template.attributes
                       else None for i in (1, 2)]
            self.templates[template.args[0]] = (variables, indexes)
        self.cells = {}
        for cell in group.children('cell'):
            self.cells[cell.args[0]] = cell
        self.outputs = {}

    def output_tables(self, cell_name, pin_name):
        key = (cell_name, pin_name)
        if key in self.outputs:
            return self.outputs[key]
        cell = self.cells.get(cell_name)
        if cell is None:
            raise CheckError('%s: no cell %s' % (self.path, cell_name))
        pins = {}
        for pin in cell.children('pin'):
            pins[pin.args[0]] = pin
        for bus in cell.children('bus'):
            for pin in bus.children('pin'):
                match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', pin.args[0])
                if match:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    for bit in range(low, high + 1):
                        pins['%s[%d]' % (match.group(1), bit)] = pin
                else:
                    pins[pin.args[0]] = pin
        pin = pins.get(pin_name)
        if pin is None:
            raise CheckError('%s: cell %s has no pin %s' % (self.path, cell_name, pin_name))
        tables = []
        for timing in pin.children('timing'):
            if timing.attributes.get('timing_type', 'combinational') in ('three_state_enable', 'three_state_disable'):
                continue
            for table in timing.groups:
                if table.kind in ('rise_transition', 'fall_transition'):
                    tables.append((table.kind, self.table(table)))
        self.outputs[key] = tables
        return tables

    # a table as rows over input slew, each over output load
    def table(self, group):
        template = self.templates.get(group.args[0] if group.args else 'scalar')
        variables, indexes = template if template else ([None, None], [None, None])
        indexes = list(indexes)
        for i in (1, 2):
            if 'index_%d' % i in group.attributes:
                indexes[i - 1] = numbers(group.attributes['index_%d' % i][0][0])
        rows = [numbers(row) for row in group.attributes['values'][0]]
        if variables[0] == 'total_output_net_capacitance' and variables[1] == 'input_net_transition':
            loads = indexes[0]
            rows = [list(column) for column in zip(*rows)]
        elif variables[0] == 'total_output_net_capacitance' and variables[1] is None:
            loads = indexes[0]
            rows = [[value for row in rows for value in row]]
        elif variables[1] == 'total_output_net_capacitance':
            loads = indexes[1]
        else:
            loads = None
        return loads, rows

    # holding resistances in ohms, low (pull-down, from the falling transition) and high: the steepest
    # slope of the output transition over the two largest loads of each table, where the drive and not
    # the input slew shapes the edge. The 20-80 time of an RC step is RC ln 4, and the large-signal slope
    # overstates the resistance of a driver held at its rail, in its linear region.
    def holding_resistances(self, cell_name, pin_name):
        steepest = {'fall_transition': None, 'rise_transition': None}
        for kind, (loads, rows) in self.output_tables(cell_name, pin_name):
            if not loads or len(loads) < 2:
                continue
            for row in rows:
                slope = (row[-1] - row[-2]) / (loads[-1] - loads[-2])
                if steepest[kind] is None or slope > steepest[kind]:
                    steepest[kind] = slope
        if None in steepest.values():
            return None
        scale = 1e3 * self.derate / math.log((100.0 - self.lower) / (100.0 - self.upper))
        return steepest['fall_transition'] * scale, steepest['rise_transition'] * scale

    # the fastest rising and falling output transitions in ns that the tables give at a load in pF
    def fastest_transitions(self, cell_name, pin_name, load):
        fastest = {'rise_transition': None, 'fall_transition': None}
        for kind, (loads, rows) in self.output_tables(cell_name, pin_name):
            if not loads:
                continue
            for row in rows:
                if len(loads) == 1 or load <= loads[0]:
                    value = row[0]
                else:
                    j = min(len(loads) - 2, max(j for j in range(len(loads)) if loads[j] <= load))
                    value = row[j] + (row[j + 1] - row[j]) * (load - loads[j]) / (loads[j + 1] - loads[j])
                if fastest[kind] is None or value < fastest[kind]:
                    fastest[kind] = value
        if None in fastest.values():
            return None
        return fastest['rise_transition'] * self.derate, fastest['fall_transition'] * self.derate


# holding resistance of the tie cells, which have no tables: the kit's cell netlist ties an output to
# its rail through one poly resistor, taken at the resistor corner given, with a poly contact at each
# end counted in full
def tie_resistances(netlist_path, corner_path):
    parameters = {}
    with open(corner_path) as channel:
        for match in re.finditer(r'\b(rp1|rcp1)\s*=\s*([0-9.eE+-]+)', channel.read()):
            parameters[match.group(1)] = float(match.group(2))
    if set(parameters) != {'rp1', 'rcp1'}:
        raise CheckError('%s: poly sheet and contact resistance (rp1, rcp1) not found' % corner_path)
    ties = {}
    cell = None
    with open(netlist_path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0].lower() == '.subckt':
                cell = words[1]
                continue
            if words[0].lower() == '.ends':
                cell = None
                continue
            if cell and len(words) >= 6 and words[3] == 'sky130_fd_pr__res_generic_po':
                sizes = dict(word.split('=', 1) for word in words[4:] if '=' in word)
                width = float(sizes['w'].rstrip('u'))
                length = float(sizes['l'].rstrip('u'))
                ends = words[1:3]
                for pin, rail in ((ends[0], ends[1]), (ends[1], ends[0])):
                    if rail in ('VGND', 'VPWR') and pin not in ('VGND', 'VPWR'):
                        resistance = parameters['rp1'] * length / width + 2 * parameters['rcp1']
                        ties[(cell, pin)] = (resistance, resistance)
    if not ties:
        raise CheckError('%s: no tie resistor found' % netlist_path)
    return ties


class Libraries:
    def __init__(self, cell_library, sram_library):
        self.cell = cell_library
        self.sram = sram_library

    def find(self, cell_name):
        if cell_name in self.cell.cells:
            return self.cell
        if cell_name in self.sram.cells:
            return self.sram
        raise CheckError('no Liberty cell %s' % cell_name)


# timer session data

class NetRecord:
    __slots__ = ('name', 'kind', 'driver', 'cell', 'port', 'pins', 'rise', 'fall', 'loads')


def read_session(path):
    records = {}
    classes = {'clock': {}, 'reset': {}, 'sram': {}}
    sinks = []
    driving = {}
    clock_pins = None
    faults = []
    ended = False
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip('\n').split('\t')
            tag = fields[0]
            if tag == 'net' and len(fields) == 10:
                record = NetRecord()
                record.name = unescape(fields[1])
                record.kind = fields[2]
                record.driver = unescape(fields[3])
                record.cell = fields[4]
                record.port = fields[5]
                record.pins = float(fields[6])
                record.rise = float(fields[7])
                record.fall = float(fields[8])
                record.loads = int(fields[9])
                if record.name in records:
                    raise CheckError('%s:%d: net %s twice' % (path, number, record.name))
                records[record.name] = record
            elif tag in classes and len(fields) == 3:
                classes[tag][unescape(fields[1])] = fields[2]
            elif tag == 'sink' and len(fields) == 5:
                sinks.append(tuple(fields[1:]))
            elif tag == 'driving' and len(fields) == 4:
                driving[unescape(fields[1])] = (fields[2], fields[3])
            elif tag == 'clock_pins' and len(fields) == 3:
                clock_pins = (int(fields[1]), int(fields[2]))
            elif tag == 'fault' and len(fields) == 2:
                faults.append(fields[1])
            elif tag == 'end' and len(fields) == 2:
                if int(fields[1]) != len(records):
                    raise CheckError('%s: %s nets in the session, %d read' % (path, fields[1], len(records)))
                ended = True
            else:
                raise CheckError('%s:%d: line not understood: %s' % (path, number, line.strip()[:120]))
    if not ended or clock_pins is None:
        raise CheckError('%s: no end line or no clock pin count' % path)

    # the clock trace reaches every register and SRAM clock pin, and stops at no other cell
    reached = [sum(1 for sink in sinks if sink[1] == kind) for kind in ('register', 'sram')]
    if tuple(reached) != clock_pins:
        faults.append('the clock trace reaches %d register and %d SRAM clock pins of %d and %d'
                      % (reached[0], reached[1], clock_pins[0], clock_pins[1]))
    stops = [sink for sink in sinks if sink[1] in ('other', 'open')]
    if stops:
        faults.append('the clock trace stops at %d pins of other cells, first %s (%s)'
                      % (len(stops), stops[0][2], stops[0][3]))
    return records, classes, sinks, driving, faults


# extraction

class SpefNet:
    __slots__ = ('index', 'name', 'total', 'conn', 'driver', 'cells', 'ground', 'coupling', 'resistors')

    def __init__(self, index, name, total):
        self.index = index
        self.name = name
        self.total = total
        self.conn = set()
        self.driver = []
        self.cells = {}
        self.ground = 0.0
        self.coupling = []
        self.resistors = []


UNITS = {'PF': 1e-12, 'FF': 1e-15, 'NF': 1e-9, 'OHM': 1.0, 'KOHM': 1e3, 'NS': 1e-9, 'PS': 1e-12, 'HENRY': 1.0,
         'UH': 1e-6, 'NH': 1e-9}
HEADER_KEYS = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
               '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'}


def read_spef(path):
    names = {}
    nets = []
    net = None
    section = 'header'
    units = {}
    own_prefix = ''
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            first = fields[0]
            try:
                if section == 'cap' and first[0] != '*':
                    if len(fields) == 3:
                        node = fields[1]
                        if not (node.startswith(own_prefix) or node in net.conn):
                            raise ValueError('ground node of another net')
                        net.ground += float(fields[2]) * units['C']
                    elif len(fields) == 4:
                        left, right = fields[1], fields[2]
                        left_own = left.startswith(own_prefix) or left in net.conn
                        right_own = right.startswith(own_prefix) or right in net.conn
                        if left_own == right_own:
                            raise ValueError('coupling with %s nodes of the net' % ('both' if left_own else 'no'))
                        if left_own:
                            net.coupling.append((left, right, float(fields[3]) * units['C']))
                        else:
                            net.coupling.append((right, left, float(fields[3]) * units['C']))
                    else:
                        raise ValueError('capacitor line')
                    continue
                if section == 'res' and first[0] != '*':
                    if len(fields) != 4:
                        raise ValueError('resistor line')
                    net.resistors.append((fields[1], fields[2], float(fields[3]) * units['R']))
                    continue
                if section == 'map' and first[0] == '*' and len(fields) == 2 and first[1:].isdigit():
                    names[first[1:]] = unescape(fields[1])
                    continue
                if section == 'ports' and first[0] != '*':
                    if len(fields) < 2 or fields[1] not in ('I', 'O', 'B'):
                        raise ValueError('port line')
                    continue
                if section == 'conn' and first in ('*P', '*I'):
                    node = fields[1]
                    if node[0] == '*' and ':' not in node:
                        node = names[node[1:]]
                    if fields[2] not in ('I', 'O', 'B'):
                        raise ValueError('connection direction')
                    net.conn.add(node)
                    if (first == '*P' and fields[2] == 'I') or (first == '*I' and fields[2] == 'O'):
                        net.driver.append(node)
                    rest = fields[3:]
                    while rest:
                        if rest[0] == '*C' and len(rest) >= 3:
                            rest = rest[3:]
                        elif rest[0] in ('*L', '*D') and len(rest) >= 2:
                            if rest[0] == '*D':
                                net.cells[node] = rest[1]
                            rest = rest[2:]
                        elif rest[0] == '*S' and len(rest) >= 3:
                            rest = rest[3:]
                        else:
                            raise ValueError('connection attribute %s' % rest[0])
                    continue
                if section == 'conn' and first == '*N':
                    continue
                if first == '*D_NET':
                    if len(fields) != 3 or section not in ('ports', 'map', 'end'):
                        raise ValueError('net header')
                    index = fields[1][1:] if fields[1][0] == '*' else None
                    name = names[index] if index is not None else unescape(fields[1])
                    net = SpefNet(index, name, float(fields[2]) * units['C'])
                    own_prefix = '*%s:' % index if index is not None else '%s:' % fields[1]
                    nets.append(net)
                    section = 'net'
                    continue
                if first == '*CONN' and section == 'net':
                    section = 'conn'
                    continue
                if first == '*CAP' and section == 'conn':
                    section = 'cap'
                    continue
                if first == '*RES' and section == 'cap':
                    section = 'res'
                    continue
                if first == '*END' and section in ('cap', 'res'):
                    section = 'end'
                    net = None
                    continue
                if first == '*NAME_MAP' and section == 'header':
                    section = 'map'
                    continue
                if first == '*PORTS' and section in ('header', 'map'):
                    section = 'ports'
                    continue
                if section == 'header' and first in HEADER_KEYS:
                    if first in ('*C_UNIT', '*R_UNIT'):
                        units[first[1]] = float(fields[1]) * UNITS[fields[2].upper()]
                    continue
                raise ValueError('line out of place')
            except (ValueError, KeyError, IndexError) as error:
                raise CheckError('%s:%d: %s: %s' % (path, number, error, line.strip()[:120]))
    if section != 'end' or not nets:
        raise CheckError('%s: ends inside section %s after %d nets' % (path, section, len(nets)))
    return nets, names


# bounds of one corner

class Victim:
    __slots__ = ('name', 'cls', 'cell', 'resistance', 'switching', 'total', 'charge', 'devgan', 'figure',
                 'threshold', 'aggressor', 'note')


def resolve_owners(nets, path):
    index_net = {}
    pin_net = {}
    for position, net in enumerate(nets):
        if net.index is not None:
            index_net[net.index] = position
        for node in net.conn:
            if node in pin_net:
                raise CheckError('%s: %s on two nets' % (path, node))
            pin_net[node] = position

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        if node[0] == '*' and ':' in node:
            index = node[1:node.index(':')]
            if index in index_net:
                return index_net[index]
        raise CheckError('%s: coupling node %s belongs to no net' % (path, node))
    return owner


def path_resistances(net, path):
    if len(net.driver) != 1:
        raise CheckError('%s: net %s has %d drivers in its connections' % (path, net.name, len(net.driver)))
    root = net.driver[0]
    neighbours = {}
    for left, right, ohms in net.resistors:
        neighbours.setdefault(left, []).append((right, ohms))
        neighbours.setdefault(right, []).append((left, ohms))
    # shortest path: in a mesh the effective resistance is no larger
    distance = {root: 0.0}
    queue = [(0.0, root)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for other, ohms in neighbours.get(node, ()):
            candidate = here + ohms
            if candidate < distance.get(other, math.inf):
                distance[other] = candidate
                heapq.heappush(queue, (candidate, other))
    return distance


def corner_bounds(job):
    corner, spef_path, session_path, cell_path, sram_path, ties = job
    started = time.time()
    cell_library = read_liberty(cell_path)
    sram_library = read_liberty(sram_path)
    libraries = Libraries(cell_library, sram_library)
    supply = cell_library.voltages.get('VPWR')
    if supply is None or abs(supply - cell_library.nom_voltage) > 1e-9:
        raise CheckError('%s: VPWR %s against nom_voltage %s' % (cell_path, supply, cell_library.nom_voltage))
    records, classes, sinks, driving, faults = read_session(session_path)
    nets, names = read_spef(spef_path)
    owner = resolve_owners(nets, spef_path)
    notes = []

    # every extracted net has its session record, and every session net that connects a driver to a
    # load has its extraction
    by_name = {}
    for position, net in enumerate(nets):
        if net.name in by_name:
            raise CheckError('%s: net %s twice' % (spef_path, net.name))
        by_name[net.name] = position
    missing = [net.name for net in nets if net.name not in records]
    if missing:
        raise CheckError('%d extracted nets not in the database: %s' % (len(missing), ', '.join(missing[:3])))
    unextracted = [record.name for record in records.values()
                   if record.name not in by_name and record.kind in ('pin', 'port') and record.loads > 0]
    if unextracted:
        raise CheckError('%d nets with a driver and loads not extracted: %s'
                         % (len(unextracted), ', '.join(unextracted[:3])))
    crossed = []
    for net in nets:
        record = records[net.name]
        drivers = []
        for node in net.driver:
            if node[0] == '*':
                index, pin = node[1:].split(':', 1)
                drivers.append('%s/%s' % (names.get(index, '?'), pin))
            else:
                drivers.append(node)
        if drivers != [record.driver]:
            crossed.append('%s (%s against %s)' % (net.name, ' '.join(drivers) or 'none', record.driver))
    if crossed:
        raise CheckError('%d nets whose driver in the extraction is not the database\'s: %s'
                         % (len(crossed), ', '.join(crossed[:3])))
    for name, classified in classes.items():
        absent = [net for net in classified if net not in by_name]
        if absent:
            raise CheckError('%d %s nets not extracted: %s' % (len(absent), name, ', '.join(absent[:3])))

    # totals, drivers and mirrored couplings
    pair_sums = {}
    for position, net in enumerate(nets):
        summed = net.ground + sum(cap for _, _, cap in net.coupling)
        if abs(summed - net.total) > 1e-18 + 2e-3 * net.total:
            raise CheckError('%s: net %s totals %.4g F, its capacitors %.4g F'
                             % (spef_path, net.name, net.total, summed))
        for own, other, cap in net.coupling:
            key = (position, owner(other))
            pair_sums[key] = pair_sums.get(key, 0.0) + cap
    unmatched = [key for key, cap in pair_sums.items()
                 if abs(cap - pair_sums.get((key[1], key[0]), -1.0)) > 1e-19 + 1e-4 * cap]
    if unmatched:
        first = unmatched[0]
        raise CheckError('%s: %d net pairs whose couplings differ between the two nets, first %s and %s'
                         % (spef_path, len(unmatched), nets[first[0]].name, nets[first[1]].name))

    # aggressor slews: the timer's fastest at the driver, else the fastest table entry at the load
    slews = {}
    table_slews = 0
    constants = 0
    for position, net in enumerate(nets):
        record = records[net.name]
        load = record.pins + net.ground
        if record.rise > 0 and record.fall > 0:
            slews[position] = (record.rise, record.fall)
            continue
        if record.kind == 'pin':
            cell, port = record.cell, record.port
        elif record.kind == 'port' and record.driver in driving:
            cell, port = driving[record.driver]
        else:
            raise CheckError('net %s has no driver for its slew' % net.name)
        fastest = libraries.find(cell).fastest_transitions(cell, port, load * 1e12)
        if fastest is None:
            constants += 1
        else:
            slews[position] = fastest
            table_slews += 1
    notes.append('%d nets take the fastest table entry of their driver at their load, where the timer gave '
                 'no slew; %d nets are held by tie cells and never switch' % (table_slews, constants))

    # classes
    class_of = {}
    for name in JUDGED:
        for net_name in classes[name]:
            if net_name in class_of:
                raise CheckError('net %s is both %s and %s' % (net_name, class_of[net_name], name))
            class_of[net_name] = name

    # each net as victim, against the lowest slew threshold among the libraries of its loads
    victims = []
    charge_only = {}
    for position, net in enumerate(nets):
        record = records[net.name]
        victim = Victim()
        victim.name = net.name
        victim.cls = class_of.get(net.name, 'data')
        lower = cell_library.lower
        for node, cell in net.cells.items():
            if node not in net.driver and cell in sram_library.cells:
                lower = min(lower, sram_library.lower)
        victim.threshold = supply * lower / 100.0
        if record.kind == 'pin':
            victim.cell, port = record.cell, record.port
        elif record.kind == 'port' and record.driver in driving:
            victim.cell, port = driving[record.driver]
        else:
            raise CheckError('net %s has %s driver' % (net.name, record.kind))
        library = libraries.find(victim.cell)
        victim.resistance = library.holding_resistances(victim.cell, port)
        if victim.resistance is None and (victim.cell, port) in ties:
            victim.resistance = ties[(victim.cell, port)]
        victim.note = 'typical SRAM view' if library is sram_library else ''
        victim.total = net.ground + record.pins + sum(cap for _, _, cap in net.coupling)
        switching = 0.0
        # held low, rising aggressors push against the pull-down; held high, falling ones against the pull-up
        low = high = 0.0
        distance = path_resistances(net, spef_path) if victim.resistance is not None else {}
        contribution = {}
        for own, other, cap in net.coupling:
            aggressor = owner(other)
            slew = slews.get(aggressor)
            if slew is None:
                continue
            switching += cap
            if victim.resistance is not None:
                if own not in distance:
                    raise CheckError('%s: net %s node %s not connected to its driver' % (spef_path, net.name, own))
                low_noise = (victim.resistance[0] + distance[own]) * cap * supply / (slew[0] * 1e-9)
                high_noise = (victim.resistance[1] + distance[own]) * cap * supply / (slew[1] * 1e-9)
                low += low_noise
                high += high_noise
                contribution[aggressor] = contribution.get(aggressor, 0.0) + max(low_noise, high_noise)
            else:
                contribution[aggressor] = contribution.get(aggressor, 0.0) + cap
        victim.switching = switching
        victim.charge = supply * switching / victim.total if victim.total > 0 else 0.0
        devgan = None if victim.resistance is None else max(low, high)
        victim.devgan = devgan
        victim.figure = victim.charge if devgan is None else min(victim.charge, devgan)
        if devgan is None:
            charge_only[victim.cls] = charge_only.get(victim.cls, 0) + 1
        victim.aggressor = nets[max(contribution, key=contribution.get)].name if contribution else '-'
        victims.append(victim)
    return {
        'corner': corner,
        'supply': supply,
        'lower': cell_library.lower,
        'sram_lower': sram_library.lower,
        'nom_voltage': cell_library.nom_voltage,
        'library': cell_library.name,
        'victims': victims,
        'classes': {name: sorted(members) for name, members in classes.items()},
        'sources': classes['reset'],
        'sinks': sinks,
        'faults': faults,
        'notes': notes,
        'charge_only': charge_only,
        'nets': len(nets),
        'couplings': sum(len(net.coupling) for net in nets) // 2,
        'seconds': time.time() - started,
    }


# report

def volts(value):
    return '-' if value is None else '%.3f' % value


ROW_FORMAT = '%-58s %7s %6s %7s %8s %6s %-13s %11s %7s %8s  %s'
ROW_HEADER = ROW_FORMAT % ('net', 'bound_V', 'of_vdd', 'share_V', 'devgan_V', 'limit', 'driver', 'r_low/high',
                           'cc_fF', 'total_fF', 'largest aggressor')


def net_row(victim, supply):
    return ROW_FORMAT % (
        victim.name, '%.3f' % victim.figure, '%.1f%%' % (100 * victim.figure / supply), volts(victim.charge),
        volts(victim.devgan), '%.3f' % victim.threshold, victim.cell.replace('sky130_fd_sc_hd__', ''),
        '-' if victim.resistance is None else '%.0f/%.0f' % victim.resistance, '%.2f' % (victim.switching * 1e15),
        '%.2f' % (victim.total * 1e15), victim.aggressor)


METHOD = """Method
Each net is a victim held at either rail by its driver while every neighbour that the extraction couples to
it switches at once, all in the same direction, with no timing windows, which is pessimistic. Two upper
bounds are taken and the smaller is the net's figure:
  charge sharing  VDD x sum(Cc) / (Cground + sum(Cc) + Cpins), which holds even with the driver let go;
  Devgan's metric (Devgan, "Efficient coupled noise estimation for on-chip interconnects", ICCAD 1997),
                  sum over the coupling capacitors of (Rhold + Rwire) x Cc x VDD / Tagg, for the net held low
                  against rising aggressors and held high against falling ones, the larger of the two.
Rhold is the driver's holding resistance from its Liberty: the steepest slope of its falling (held low) or
rising (held high) output transition against load between the two largest loads of each table, over every
arc and input slew, divided by ln((100 - lower) / (100 - upper)) of the library's slew thresholds (ln 4 for
20-80%), the time constant of an RC step with that transition. There the drive and not the input slew sets
the edge, and the large-signal slope overstates the resistance of a driver held at its rail, in its linear
region. Input ports take the driving cell of the constraints. Tie cells have no tables: the kit's cell
netlist ties each output to its rail through one poly resistor, whose resistance at the high resistor
corner, with a poly contact counted at each end, is their holding resistance.
Rwire is the shortest resistor path in the extraction from the driver pin to the coupling node, which bounds
the resistance that the node shares with any sink.
Tagg is the aggressor's fastest 20-80% slew of that edge at its driver pin, from the timer at that corner in
the functional mode with the coupling taken out of every load (as when every neighbour switches with it). It
stands for the whole transition, though the library's own ramp lasts slew / 0.6. Where the timer gives no
slew, because the functional mode's case analysis holds the net, it is the fastest table entry of the
driver at the net's pin and ground load. Nets that tie cells hold never switch and count as ground.
Cpins is the smallest Liberty capacitance of the net's load pins, since the extraction holds none.
Cground and Cc are the extraction's, as written.
"""

THRESHOLDS = """Thresholds
A receiving input has not begun to switch below the lower slew threshold of its library
(slew_lower_threshold_pct, the lower of rise and fall), taken of the corner's supply (voltage_map VPWR,
checked against nom_voltage). A net that reaches an SRAM input takes the SRAM view's threshold where that
is lower. A net passes when its figure is at or below its threshold."""

NOT_COVERED = """Not covered
Timing windows and aggressor alignment: every neighbour switches at once and in the same direction, also
neighbours on the other clock, neighbours that never switch together and clock nets that switch with the
victim. Noise that a gate passes on from its inputs, and its sum with the coupled noise. The receivers'
immunity to narrow glitches, which the threshold leaves out. Couplings that the extractor grounds under its
threshold, which count as ground here. Inductance, supply and substrate noise. The SRAMs' internals, and
their outputs beyond the typical view, so the figures of nets driven by an SRAM are estimates. Modes other
than the functional one, whose case analysis only decides which slews come from the tables. The DEF and the
netlist file beside the database are not read; the database holds the same netlist."""


class Outcome:
    def __init__(self, pending=None):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending or {}
        self.failing = set()

    def verdict(self, item, ok, detail, may_stay_open=False):
        reason = self.pending.get(item)
        if ok:
            self.passed += 1
            self.lines.append('PASS %s: %s' % (item, detail))
        elif may_stay_open and reason and len(reason.split()) >= 3:
            self.open += 1
            self.failing.add(item)
            self.lines.append('OPEN %s: %s [pending: %s]' % (item, detail, reason))
        else:
            self.failed += 1
            self.failing.add(item)
            self.lines.append('FAIL %s: %s' % (item, detail))


# open items of a layout, rows 'glitch LAYOUT.ITEM reason' of the pending list
def read_pending(path, layout):
    pending = {}
    if path and os.path.isfile(path):
        with open(path) as channel:
            for row in channel:
                match = re.match(r'^glitch\s+([^.\s]+)\.(\S+)\s*(.*)$', row)
                if match and match.group(1) == layout:
                    pending[match.group(2)] = match.group(3).strip()
    return pending


def run_sessions(arguments, corners, outcome):
    base = os.path.splitext(arguments.report)[0]
    missing = [path for path in [arguments.database, arguments.sram_liberty, arguments.session,
                                 arguments.cell_netlist, arguments.resistor_corner]
               + [path for _, liberty, spef in corners for path in (liberty, spef)] if not os.path.isfile(path)]
    command = os.environ.get('GLITCH_RUN', '').split()
    if not command:
        missing.append('GLITCH_RUN, the timer command for the sessions')
    outcome.verdict('inputs', not missing, 'missing %s' % ', '.join(missing) if missing else
                    'database, %d extractions and %d Liberty files' % (len(corners), len(corners) + 1))
    if missing:
        return []

    ties = tie_resistances(arguments.cell_netlist, arguments.resistor_corner)

    # one session after the other, each on the thread count that the command gives
    jobs = []
    for name, liberty, spef in corners:
        data = '%s_%s.data' % (base, name)
        log = '%s_%s.log' % (base, name)
        if os.path.exists(data):
            os.remove(data)
        environment = dict(os.environ, GLITCH_DB=arguments.database, GLITCH_SPEF=spef, GLITCH_LIBERTY=liberty,
                           GLITCH_DATA=data)
        with open(log, 'w') as channel:
            try:
                status = subprocess.call(command + [arguments.session], env=environment, stdout=channel,
                                         stderr=subprocess.STDOUT, timeout=arguments.session_timeout)
            except subprocess.TimeoutExpired:
                status = 'time-out after %d s' % arguments.session_timeout
        ok = status == 0 and os.path.isfile(data)
        outcome.verdict('session', ok, '%s: exit %s%s' % (name, status, '' if ok else ', see %s' % log))
        if ok:
            jobs.append((name, spef, data, liberty, arguments.sram_liberty, ties))
    return jobs


def class_section(name, results, outcome, text):
    text.append(CLASS_TITLES[name])
    for result in results:
        supply = result['supply']
        members = [victim for victim in result['victims'] if victim.cls == name]
        members.sort(key=lambda victim: victim.figure / victim.threshold, reverse=True)
        if not members:
            text.append('%s: no nets' % result['corner'])
            if name in JUDGED:
                outcome.verdict('%s_%s' % (name, result['corner']), False, 'no nets in the class')
            continue
        worst = members[0]
        failing = [victim for victim in members if victim.figure > victim.threshold]
        text.append('%s: %d nets, %d over their threshold; worst %s at %.3f V (%.1f%% of %.2f V; charge sharing '
                    '%s V, Devgan %s V) against %.3f V' % (
                        result['corner'], len(members), len(failing), worst.name, worst.figure,
                        100 * worst.figure / supply, supply, volts(worst.charge), volts(worst.devgan),
                        worst.threshold))
        text.append('top %d by bound over threshold' % min(LISTED, len(members)))
        text.append(ROW_HEADER)
        for victim in members[:LISTED]:
            text.append(net_row(victim, supply))
        if failing and name in JUDGED:
            text.append('over their threshold (%d):' % len(failing))
            row = ' '
            for victim in failing:
                item = ' %s %.3f/%.3f' % (victim.name, victim.figure, victim.threshold)
                if len(row) + len(item) > 110:
                    text.append(row)
                    row = ' '
                row += item
            text.append(row)
        if name == 'data':
            edges = (0,) + HISTOGRAM_EDGES + (None,)
            bins = [0] * (len(edges) - 1)
            for victim in members:
                share = 100 * victim.figure / supply
                for i in range(len(bins)):
                    if edges[i + 1] is None or share < edges[i + 1]:
                        bins[i] += 1
                        break
            labels = ['%d-%d%%' % (edges[i], edges[i + 1]) if edges[i + 1] is not None else '>=%d%%' % edges[i]
                      for i in range(len(bins))]
            text.append('histogram of the bound against VDD: %s' % ', '.join(
                '%s %d' % (label, count) for label, count in zip(labels, bins)))
            estimates = sum(1 for victim in members if victim.note)
            text.append('%d nets over the threshold that would apply to them, not judged; %d nets driven by an SRAM, '
                        'whose figures rest on its typical view and are estimates' % (len(failing), estimates))
        else:
            detail = '%d nets, worst %s at %.3f V against %.3f V' % (
                len(members), worst.name, worst.figure, worst.threshold)
            if failing:
                detail += ', %d over: %s' % (len(failing), ', '.join(victim.name for victim in failing[:5]))
                if len(failing) > 5:
                    detail += ', ...'
            outcome.verdict('%s_%s' % (name, result['corner']), not failing, detail, may_stay_open=True)
        text.append('')


def check(arguments, corners, outcome, text):
    started = time.time()
    jobs = run_sessions(arguments, corners, outcome)

    # bounds, one process for each corner
    results = []
    if jobs:
        with ProcessPoolExecutor(max_workers=min(arguments.jobs, len(jobs))) as pool:
            futures = [(job[0], pool.submit(corner_bounds, job)) for job in jobs]
            for name, future in futures:
                try:
                    result = future.result()
                except Exception as error:
                    outcome.verdict('extraction', False, '%s: %s' % (name, error))
                    continue
                for fault in result['faults']:
                    outcome.verdict('session', False, '%s: %s' % (name, fault))
                outcome.verdict('extraction', True, '%s: %d nets and %d coupling capacitors bound in %.0f s'
                                % (name, result['nets'], result['couplings'], result['seconds']))
                results.append(result)
    done = [result['corner'] for result in results]
    for name, _, _ in corners:
        if name not in done:
            outcome.verdict('corner', False, '%s: no bounds' % name)

    # the same classes at every corner, none empty
    if results:
        reference = results[0]
        for result in results[1:]:
            for name in JUDGED:
                if result['classes'][name] != reference['classes'][name]:
                    outcome.verdict('classes', False, '%s nets differ between %s and %s'
                                    % (name, reference['corner'], result['corner']))
        for name in JUDGED:
            count = len(reference['classes'][name])
            outcome.verdict('classes', count > 0, '%s: %d nets' % (name, count))

    text.append('Read')
    text.append('database %s, its netlist and pins' % arguments.database)
    for name, liberty, spef in corners:
        text.append('%-8s %s with %s' % (name, spef, liberty))
    text.append('SRAM view %s' % arguments.sram_liberty)
    text.append('tie resistors from %s at %s' % (arguments.cell_netlist, arguments.resistor_corner))
    text.append('constraints %s, functional mode, propagated clocks' % os.environ.get('SDC_FILE', '-'))
    text.append('')
    text.extend(METHOD.splitlines())
    text.append('')
    text.extend(THRESHOLDS.splitlines())
    text.append('%-8s %-30s %7s %10s %9s %9s %9s' % ('corner', 'library', 'VDD_V', 'cells_pct', 'cells_V',
                                                       'sram_pct', 'sram_V'))
    for result in results:
        sram_lower = min(result['lower'], result['sram_lower'])
        text.append('%-8s %-30s %7.3f %10.1f %9.3f %9.1f %9.3f' % (
            result['corner'], result['library'], result['supply'], result['lower'],
            result['supply'] * result['lower'] / 100, sram_lower, result['supply'] * sram_lower / 100))
    text.append('')

    text.append('Classes')
    if results:
        reference = results[0]
        sinks = {}
        for port, kind, pin, cell in reference['sinks']:
            sinks.setdefault((port, kind), []).append(pin)
        text.append('clock: %d nets from the ports clk and ring_clk through buffers, inverters and clock gates'
                    % len(reference['classes']['clock']))
        text.append('  (CLK to GCLK), down to the clock pins of %s, and %d antenna diodes' % (', '.join(
            '%d %s of %s' % (len(pins), 'registers' if kind == 'register' else 'SRAM pins', port)
            for (port, kind), pins in sorted(sinks.items()) if kind != 'diode'),
            sum(len(pins) for (port, kind), pins in sinks.items() if kind == 'diode')))
        text.append('reset: %d nets that reach RESET_B, SET_B, RESET or SET of a register, traced back through'
                    % len(reference['classes']['reset']))
        text.append('  buffers, inverters and gates whose other inputs the functional mode holds constant, from')
        for net, source in sorted(reference['sources'].items()):
            if source.split()[0] not in ('buffer', 'inverter'):
                text.append('  %s, driven by %s' % (net, source))
        text.append('sram: %d nets on the csb0, web0 and csb1 pins of the SRAMs' % len(reference['classes']['sram']))
        text.append('data: every other extracted net, reported and not judged')
        text.append('')
        for result in results:
            for note in result['notes']:
                text.append('%s: %s' % (result['corner'], note))
            if result['charge_only']:
                text.append('%s: nets with the charge-sharing bound alone, their driver without transition tables '
                            '(tie cells): %s' % (
                    result['corner'], ', '.join('%s %d' % item for item in sorted(result['charge_only'].items()))))
    text.append('')

    for name in JUDGED + ('data',):
        class_section(name, results, outcome, text)

    text.extend(NOT_COVERED.splitlines())
    text.append('')

    for section in ('Read', 'Method', 'Thresholds', 'Classes', 'Clock nets', 'Asynchronous set and reset nets',
                    'SRAM controls', 'Data nets', 'Not covered'):
        outcome.verdict('report', section in text, 'section \'%s\'' % section)
    judged = sum(1 for line in outcome.lines if re.match(r'(PASS|FAIL|OPEN) (clock|reset|sram)_', line))
    outcome.verdict('report', judged == len(JUDGED) * len(corners), '%d class verdicts of %d'
                    % (judged, len(JUDGED) * len(corners)))
    text.append('run time %.0f s' % (time.time() - started))
    text.append('')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True)
    parser.add_argument('--corner', action='append', required=True, metavar='NAME:LIBERTY:SPEF')
    parser.add_argument('--sram-liberty', required=True)
    parser.add_argument('--session', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--session-timeout', type=int, default=900)
    parser.add_argument('--layout', default='osrad')
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--cell-netlist', required=True)
    parser.add_argument('--resistor-corner', required=True)
    arguments = parser.parse_args()
    corners = []
    for text in arguments.corner:
        parts = text.split(':')
        if len(parts) != 3:
            parser.error('--corner wants NAME:LIBERTY:SPEF, not %s' % text)
        corners.append(parts)

    outcome = Outcome(read_pending(arguments.pending, arguments.layout))
    text = ['Glitch noise bound of %s' % arguments.database, '']
    try:
        check(arguments, corners, outcome, text)
    except Exception as error:
        outcome.verdict('crash', False, '%s: %s' % (type(error).__name__, error))

    # a pending row must still cover a miss, with its reason
    for item, reason in sorted(outcome.pending.items()):
        if len(reason.split()) < 3:
            outcome.verdict('pending', False, 'the row glitch %s.%s needs its reason, in three words or more'
                            % (arguments.layout, item))
        elif item not in outcome.failing:
            outcome.verdict('pending', False, 'nothing fails under the row glitch %s.%s: remove the row'
                            % (arguments.layout, item))
    text.append('Result')
    try:
        with open(arguments.report + '.part', 'w') as channel:
            channel.write('\n'.join(text + outcome.lines + [closing(outcome)]) + '\n')
        os.replace(arguments.report + '.part', arguments.report)
    except OSError as error:
        outcome.verdict('report', False, 'not written: %s' % error)
    print('\n'.join(['Result'] + outcome.lines + [closing(outcome)]))
    return 1 if outcome.failed else 0


def closing(outcome):
    return 'glitch bound: %d passed, %d failed, %d open' % (outcome.passed, outcome.failed, outcome.open)


if __name__ == '__main__':
    sys.exit(main())
