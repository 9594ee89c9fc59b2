#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAN = os.path.join(ROOT, 'flow', 'plan.tcl')

SCAN_TWINS = {
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
}
CLOCK_PINS = {'CLK', 'GATE', 'GATE_N'}  # an input of these makes a cell sequential
TIE_MASTERS = {'sg13g2_tiehi', 'sg13g2_tielo'}
LARGE_UNIT_SHARE = 10.0  # units with at least this share of the area get a second level
OUTPUTS = '(outputs)'
UNLOADED = '(unloaded)'
TOP = '(top)'

RULE = ('A combinational cell belongs to the unit whose endpoints its fan-out cone reaches, and where '
        'it reaches those of several units, to the unit owning the most endpoint pins at the least depth '
        '(ties to the first by name), and it is then counted as shared.')
ENDPOINTS = ('Endpoints are every input pin of a register, clock gate or macro, clock pins included so '
             'that clock buffers follow the registers they clock, and every output port, which counts '
             'as the unit (outputs). Cells that reach no endpoint are under (unloaded).')

# Flow-added cells by name, first match wins, so the leaf buffers of the functional ECO are taken
# before the clock tree. Setup repair holds the design-rule buffers of the flow as well.
CATEGORIES = [
    ('spares', ['spare_*']),
    ('ECO', ['eco_*', 'clkbuf_leaf_eco_*']),
    ('SRAM clock lead', ['sram_clock_buffer_*']),
    ('SRAM input buffers', ['sram_input_buffer*']),
    ('clock tree', ['clkbuf_*', 'clkload*']),
    ('hold repair', ['hold*']),
    ('setup repair', ['rebuffer*', 'remap*', 'split*', 'wire*', 'max_cap*', 'load_slew*', 'fanout*']),
    ('port buffers', ['input*', 'output*']),
    ('antenna', ['ANTENNA_*']),
]
TIE_PATTERN = '<load>_N'
NETLIST_PATTERNS = ('_N_', '<unit>.<name>, sequential')


class InputError(Exception):
    pass


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}
        self.buses = {}

    def direction(self, pin):
        found = self.pins.get(pin)
        if found is None:
            found = self.buses.get(re.sub(r'\[\d+\]$', '', pin))
        return found


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError('cannot read LEF %s (%s)' % (path, error.strerror))
        macro = None
        pin = None
        site = None
        for line in lines:
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            key = words[0]
            if macro is None:
                if key == 'MACRO' and ';' not in words:
                    macro = Master(words[1])
                    masters[macro.name] = macro
                elif key == 'SITE' and ';' not in words:
                    site = words[1]
                elif key == 'SIZE' and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == 'END' and site and words[1:2] == [site]:
                    site = None
                continue
            if pin is not None:
                if key == 'DIRECTION':
                    macro.pins[pin] = words[1]
                elif key == 'USE' and words[1] in ('POWER', 'GROUND'):
                    macro.pins[pin] = 'SUPPLY'
                elif key == 'END' and words[1:2] == [pin]:
                    pin = None
            elif key == 'PIN':
                pin = words[1]
                macro.pins.setdefault(pin, 'INPUT')
            elif key == 'CLASS':
                macro.kind = ' '.join(word for word in words[1:] if word != ';')
            elif key == 'SIZE':
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == 'END' and words[1:2] == [macro.name]:
                macro = None
        if macro is not None:
            raise InputError('LEF %s ends inside MACRO %s' % (path, macro.name))
    for master in masters.values():
        if master.width is None:
            raise InputError('LEF master %s has no SIZE' % master.name)
        for pin, direction in master.pins.items():
            master.buses.setdefault(re.sub(r'\[\d+\]$', '', pin), direction)
    return masters, sites


# DESIGN

class Design:
    def __init__(self, kind, path):
        self.kind = kind
        self.path = path
        self.names = []      # as written, escapes kept
        self.masters = []
        self.places = []     # (x, y, orient) in database units, DEF only
        self.connections = []  # (instance, pin, net)
        self.net_index = {}
        self.output_nets = collections.Counter()  # net -> output port bits on it
        self.dbu = None
        self.rows = []
        self.module = None

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_index)
        return index

    def add(self, name, master, place=None):
        self.names.append(name)
        self.masters.append(master)
        self.places.append(place)
        return len(self.names) - 1


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    found = []
    for escaped, simple, number, mark in TOKEN.findall(text):
        if escaped:
            found.append(('id', escaped))
        elif simple:
            found.append(('id', simple))
        elif number:
            found.append(('num', number))
        else:
            found.append(('mark', mark))
    return found


class NetlistParser:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError('cannot read netlist %s (%s)' % (path, error.strerror))
        self.path = path
        self.tokens = tokens_of(text)
        self.at = 0
        self.ranges = {}
        self.aliases = {}

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ('end', '')

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def expect(self, mark):
        token = self.take()
        if token[1] != mark:
            raise InputError('netlist %s: expected "%s", found "%s" (token %d)'
                             % (self.path, mark, token[1], self.at))

    def skip_statement(self):
        while self.take()[1] != ';':
            if self.at >= len(self.tokens):
                raise InputError('netlist %s ends inside a statement' % self.path)

    def skip_group(self):
        self.expect('(')
        depth = 1
        while depth:
            text = self.take()[1]
            depth += (text == '(') - (text == ')')

    def range_here(self):
        if self.peek()[1] != '[':
            return None
        self.take()
        high = int(self.take()[1])
        self.expect(':')
        low = int(self.take()[1])
        self.expect(']')
        return high, low

    def bits_of_name(self, name):
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ':':
                self.take()
                low = int(self.take()[1])
            self.expect(']')
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]

    # Bits of an expression, constants as None.
    def expression(self):
        kind, text = self.take()
        if kind == 'id':
            return self.bits_of_name(text)
        if kind == 'num':
            if self.peek()[1] == '{':
                self.take()
                inner = self.expression()
                self.expect('}')
                return inner * int(text)
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        if text == '{':
            bits = []
            while True:
                bits.extend(self.expression())
                mark = self.take()[1]
                if mark == '}':
                    return bits
                if mark != ',':
                    raise InputError('netlist %s: bad concatenation near token %d' % (self.path, self.at))
        raise InputError('netlist %s: unexpected "%s" in a connection (token %d)'
                         % (self.path, text, self.at))

    def parse(self, masters):
        design = Design('netlist', self.path)
        module = None
        while self.at < len(self.tokens):
            kind, word = self.take()
            if word == 'module':
                if module is not None:
                    raise InputError('netlist %s holds more than one module, it must be flat' % self.path)
                module = self.take()[1]
                self.skip_statement()
            elif word == 'endmodule':
                continue
            elif word in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                while self.peek()[1] in ('wire', 'reg', 'signed'):
                    self.take()
                span = self.range_here()
                while True:
                    name = self.take()[1]
                    if span:
                        self.ranges[name] = span
                    if word == 'output':
                        for bit in self.bits_of_name(name):
                            design.output_nets[bit] += 1
                    mark = self.take()[1]
                    if mark == ';':
                        break
                    if mark != ',':
                        raise InputError('netlist %s: bad declaration of %s' % (self.path, name))
            elif word in ('parameter', 'localparam', 'defparam'):
                self.skip_statement()
            elif word == 'assign':
                left = self.expression()
                self.expect('=')
                right = self.expression()
                self.expect(';')
                if len(left) != len(right):
                    raise InputError('netlist %s: assign of %d bits from %d'
                                     % (self.path, len(left), len(right)))
                for target, source in zip(left, right):
                    if source is not None:
                        self.aliases[target] = source
            elif kind == 'id':
                self.instance(design, word, masters)
            else:
                raise InputError('netlist %s: unexpected "%s" (token %d)' % (self.path, word, self.at))
        if module is None:
            raise InputError('netlist %s holds no module' % self.path)
        design.module = module
        self.resolve(design)
        return design

    def instance(self, design, master, masters):
        if self.peek()[1] == '#':
            self.take()
            self.skip_group()
        name = self.take()[1]
        self.expect('(')
        pins = []
        while self.peek()[1] != ')':
            if self.take()[1] != '.':
                raise InputError('netlist %s: instance %s is connected by position, not by name'
                                 % (self.path, name))
            pin = self.take()[1]
            self.expect('(')
            bits = [] if self.peek()[1] == ')' else self.expression()
            self.expect(')')
            pins.append((pin, bits))
            if self.peek()[1] == ',':
                self.take()
        self.expect(')')
        self.expect(';')
        if master not in masters:
            raise InputError('netlist %s: master %s of %s is in none of the LEFs' % (self.path, master, name))
        index = design.add(name, master)
        for pin, bits in pins:
            for bit in bits:
                if bit is not None:
                    design.connections.append((index, pin, bit))

    # Nets joined by assign take one name, ports keep theirs.
    def resolve(self, design):
        def root(name):
            seen = 0
            while name in self.aliases and seen < 1000:
                name = self.aliases[name]
                seen += 1
            return name
        outputs = collections.Counter()
        for name, count in design.output_nets.items():
            outputs[design.net(root(name))] += count
        design.output_nets = outputs
        design.connections = [(index, pin, design.net(root(bit)))
                              for index, pin, bit in design.connections]


# DEF

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def read_def(path, masters):
    design = Design('def', path)
    try:
        handle = open(path)
    except OSError as error:
        raise InputError('cannot read DEF %s (%s)' % (path, error.strerror))
    section = None
    statement = []
    net = None
    in_connections = False
    ports = {}
    port_nets = []
    seen_components = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == 'DESIGN':
                    design.module = words[1]
                elif key == 'UNITS':
                    design.dbu = int(words[3])
                elif key == 'ROW':
                    design.rows.append(words[1:])
                elif key == 'COMPONENTS':
                    section = 'components'
                    seen_components = True
                elif key == 'PINS':
                    section = 'pins'
                elif key == 'NETS':
                    section = 'nets'
                elif key in ('SPECIALNETS', 'VIAS', 'NONDEFAULTRULES', 'BLOCKAGES', 'REGIONS', 'GROUPS',
                             'PROPERTYDEFINITIONS', 'STYLES', 'FILLS', 'SCANCHAINS'):
                    section = 'skip'
                    skip_end = key
                continue
            if words[0] == 'END' and len(words) > 1:
                if (section == 'skip' and words[1] == skip_end) or \
                        (section in ('components', 'pins', 'nets') and words[1] == section.upper()):
                    section = None
                    continue
            if section == 'skip':
                continue
            if section == 'nets':
                if words[0] == '-':
                    net = design.net(words[1])
                    in_connections = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ''
                else:
                    text = line
                # Connections end at the first '+', since the routing points use the same brackets.
                if in_connections:
                    plus = text.find('+')
                    if plus >= 0:
                        in_connections = False
                        text = text[:plus]
                    for instance, pin in CONNECTION.findall(text):
                        if instance == 'PIN':
                            port_nets.append((pin, net))
                        elif instance != '*':
                            design.connections.append((instance, pin, net))
                if line.rstrip().endswith(';'):
                    in_connections = False
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if section == 'components':
                component(design, text, masters)
            elif section == 'pins':
                fields = text.split()
                if fields[0] == '-':
                    direction = re.search(r'\+\s*DIRECTION\s+(\w+)', text)
                    ports[fields[1]] = direction.group(1) if direction else None
    if not seen_components:
        raise InputError('DEF %s has no COMPONENTS section' % path)
    if design.dbu is None:
        raise InputError('DEF %s has no UNITS DISTANCE MICRONS' % path)
    if not design.names:
        raise InputError('DEF %s has no components' % path)
    index = {name: number for number, name in enumerate(design.names)}
    connections = []
    for instance, pin, net in design.connections:
        number = index.get(instance)
        if number is None:
            raise InputError('DEF %s: net connects to %s, which is not a component' % (path, instance))
        connections.append((number, pin, net))
    design.connections = connections
    for port, net in port_nets:
        if ports.get(port) == 'OUTPUT':
            design.output_nets[net] += 1
    return design


def component(design, text, masters):
    fields = text.split()
    if fields[0] != '-' or len(fields) < 3:
        raise InputError('DEF %s: cannot read component "%s"' % (design.path, text.strip()[:80]))
    name, master = fields[1], fields[2]
    if master not in masters:
        raise InputError('DEF %s: master %s of %s is in none of the LEFs' % (design.path, master, name))
    place = None
    found = re.search(r'\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', text)
    if found:
        place = (int(found.group(1)), int(found.group(2)), found.group(3))
    design.add(name, master, place)


# NAMES

def plain(name):
    return name.replace('\\', '')


def subunit_of(name):
    parts = plain(name).split('.')
    if len(parts) == 1:
        return TOP
    if len(parts) == 2:
        return parts[0] + '.' + TOP
    return parts[0] + '.' + parts[1]


def unit_of(key):
    return key.split('.')[0]


# CONES

def attribute(design, masters):
    count = len(design.names)
    kinds = []
    for name in design.masters:
        master = masters[name]
        if master.kind == 'BLOCK':
            kinds.append('macro')
        elif master.kind == 'CORE SPACER':
            kinds.append('filler')
        elif any(master.pins.get(pin) == 'INPUT' for pin in CLOCK_PINS):
            kinds.append('gate' if 'GCLK' in master.pins else 'register')
        else:
            kinds.append('logic')

    subunit_bit = {}
    unit_bit = {}

    def bits(key):
        if key not in subunit_bit:
            subunit_bit[key] = 1 << len(subunit_bit)
            unit = unit_of(key)
            if unit not in unit_bit:
                unit_bit[unit] = 1 << len(unit_bit)
        return subunit_bit[key], unit_bit[unit_of(key)]

    endpoint_keys = []
    ends_on_net = collections.defaultdict(list)
    loads_on_net = collections.defaultdict(list)
    outputs_of = [[] for _ in range(count)]
    own_key = [None] * count
    for index in range(count):
        if kinds[index] in ('macro', 'register', 'gate'):
            own_key[index] = subunit_of(design.names[index])
    for net, bits_out in design.output_nets.items():
        for _ in range(bits_out):
            ends_on_net[net].append(len(endpoint_keys))
            endpoint_keys.append(OUTPUTS)
    for index, pin, net in design.connections:
        master = masters[design.masters[index]]
        direction = master.direction(pin)
        if direction is None:
            raise InputError('%s: pin %s of %s is not on master %s'
                             % (design.path, pin, plain(design.names[index]), master.name))
        if direction == 'SUPPLY':
            continue
        if direction == 'OUTPUT':
            if kinds[index] == 'logic':
                outputs_of[index].append(net)
        elif own_key[index] is not None:
            ends_on_net[net].append(len(endpoint_keys))
            endpoint_keys.append(own_key[index])
        elif kinds[index] == 'logic':
            loads_on_net[net].append(index)

    endpoint_subunit = []
    endpoint_unit = []
    for key in endpoint_keys:
        subunit, unit = bits(key)
        endpoint_subunit.append(subunit)
        endpoint_unit.append(unit)

    fanout = [()] * count
    own_ends = [()] * count
    for index in range(count):
        nets = outputs_of[index]
        if not nets:
            continue
        cells = []
        ends = []
        for net in nets:
            cells.extend(loads_on_net.get(net, ()))
            ends.extend(ends_on_net.get(net, ()))
        fanout[index] = tuple(set(cells))
        own_ends[index] = tuple(ends)

    # Reverse topological pass: depth to the nearest endpoint, the endpoints at that depth,
    # and the subunits and units reached at any depth. A loop is cut where it closes.
    never = 1 << 30
    empty = frozenset()
    depth = [never] * count
    near = [empty] * count
    reach_subunit = [0] * count
    reach_unit = [0] * count
    state = bytearray(count)
    for start in range(count):
        if kinds[start] != 'logic' or state[start]:
            continue
        stack = [start]
        while stack:
            cell = stack[-1]
            if state[cell] == 0:
                state[cell] = 1
                for load in fanout[cell]:
                    if state[load] == 0:
                        stack.append(load)
                continue
            stack.pop()
            if state[cell] == 2:
                continue
            state[cell] = 2
            subunits = 0
            units = 0
            for end in own_ends[cell]:
                subunits |= endpoint_subunit[end]
                units |= endpoint_unit[end]
            best = never
            nearest = []
            for load in fanout[cell]:
                if state[load] != 2:
                    continue
                subunits |= reach_subunit[load]
                units |= reach_unit[load]
                if depth[load] < best:
                    best = depth[load]
                    nearest = [load]
                elif depth[load] == best and best < never:
                    nearest.append(load)
            reach_subunit[cell] = subunits
            reach_unit[cell] = units
            if own_ends[cell]:
                depth[cell] = 0
                near[cell] = frozenset(own_ends[cell])
            elif best < never:
                depth[cell] = best + 1
                if len(nearest) == 1:
                    near[cell] = near[nearest[0]]
                else:
                    near[cell] = empty.union(*(near[load] for load in nearest))

    subunit_names = {bit: key for key, bit in subunit_bit.items()}
    unit_names = {bit: key for key, bit in unit_bit.items()}
    unit = [None] * count
    subunit = [None] * count
    shared_unit = bytearray(count)
    shared_subunit = bytearray(count)
    for index in range(count):
        if kinds[index] == 'filler':
            continue
        if own_key[index] is not None:
            subunit[index] = own_key[index]
            unit[index] = unit_of(own_key[index])
            continue
        units = reach_unit[index]
        subunits = reach_subunit[index]
        if not units:
            unit[index] = subunit[index] = UNLOADED
            continue
        if units & (units - 1):
            shared_unit[index] = 1
            votes = collections.Counter(endpoint_keys[end] for end in near[index])
            by_unit = collections.Counter()
            for key, number in votes.items():
                by_unit[unit_of(key)] += number
            unit[index] = min(by_unit, key=lambda name: (-by_unit[name], name))
        else:
            unit[index] = unit_names[units]
        if subunits & (subunits - 1):
            shared_subunit[index] = 1
            votes = collections.Counter(key for key in (endpoint_keys[end] for end in near[index])
                                        if unit_of(key) == unit[index])
            subunit[index] = min(votes, key=lambda name: (-votes[name], name))
        else:
            subunit[index] = subunit_names[subunits]
    return kinds, unit, subunit, shared_unit, shared_subunit


# AREAS

def cell_master(design, index, scan_twins):
    name = design.masters[index]
    return SCAN_TWINS.get(name, name) if scan_twins else name


def unit_table(design, masters, kinds, keys, shared, scan_twins):
    totals = {}
    for index, key in enumerate(keys):
        if kinds[index] in ('filler', 'macro'):
            continue
        master = masters[cell_master(design, index, scan_twins)]
        entry = totals.setdefault(key, {'cells': 0, 'registers': 0, 'area_um2': 0.0, 'shared_cells': 0})
        entry['cells'] += 1
        entry['registers'] += kinds[index] == 'register'
        entry['area_um2'] += master.width * master.height
        entry['shared_cells'] += shared[index]
    whole = sum(entry['area_um2'] for entry in totals.values())
    rows = []
    for key, entry in sorted(totals.items(), key=lambda item: -item[1]['area_um2']):
        entry['share_pct'] = 100.0 * entry['area_um2'] / whole if whole else 0.0
        rows.append(dict(name=key, **entry))
    return rows, whole


def macro_table(design, masters, kinds, units):
    totals = {}
    for index, kind in enumerate(kinds):
        if kind != 'macro':
            continue
        master = masters[design.masters[index]]
        entry = totals.setdefault(units[index], {'macros': 0, 'area_um2': 0.0})
        entry['macros'] += 1
        entry['area_um2'] += master.width * master.height
    return [dict(name=key, **entry)
            for key, entry in sorted(totals.items(), key=lambda item: -item[1]['area_um2'])]


def category_of(name, master, kind, names):
    if kind == 'filler':
        return 'fillers', 'CORE SPACER'
    for category, patterns in CATEGORIES:
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern):
                return category, pattern
    # A tie takes the name of the instance it holds plus a number, so it looks like a netlist name.
    load = re.match(r'(.+)_\d+$', name)
    if load and load.group(1) in names and master in TIE_MASTERS:
        return 'ties', TIE_PATTERN
    if re.fullmatch(r'_\d+_', name):
        return 'netlist', NETLIST_PATTERNS[0]
    if '.' in name and kind in ('register', 'gate', 'macro'):
        return 'netlist', NETLIST_PATTERNS[1]
    return '(other)', re.sub(r'\d+', 'N', plain(name))


def category_table(design, masters, kinds, scan_twins):
    names = set(design.names)
    totals = {}
    for index, name in enumerate(design.names):
        if kinds[index] == 'macro':
            continue
        category, pattern = category_of(name, design.masters[index], kinds[index], names)
        master = masters[cell_master(design, index, scan_twins)]
        entry = totals.setdefault((category, pattern), {'cells': 0, 'area_um2': 0.0})
        entry['cells'] += 1
        entry['area_um2'] += master.width * master.height
    order = ['netlist'] + [category for category, _ in CATEGORIES] + ['ties', '(other)', 'fillers']
    rank = {category: number for number, category in enumerate(order)}
    ordered = sorted(totals.items(), key=lambda item: (rank[item[0][0]], -item[1]['cells']))
    return [dict(category=category, pattern=pattern, **entry) for (category, pattern), entry in ordered]


# REGIONS

def box_of(design, masters, index):
    x, y, orient = design.places[index]
    master = masters[design.masters[index]]
    width = round(master.width * design.dbu)
    height = round(master.height * design.dbu)
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def row_boxes(design, sites):
    boxes = []
    for fields in design.rows:
        site = sites.get(fields[1])
        if site is None:
            raise InputError('DEF %s: row %s uses site %s, which is in none of the LEFs'
                             % (design.path, fields[0], fields[1]))
        x, y = int(fields[2]), int(fields[3])
        numbers = [int(word) for word in fields[5:] if re.fullmatch(r'-?\d+', word)]
        across, up, step_x, step_y = (numbers + [1, 1, 0, 0])[:4]
        width = round(site[0] * design.dbu)
        height = round(site[1] * design.dbu)
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    if not boxes:
        raise InputError('DEF %s has no ROW statements' % design.path)
    return boxes


def plan_columns():
    try:
        text = open(PLAN).read()
    except OSError:
        raise InputError('cannot read %s for the macro columns' % PLAN)
    columns = []
    for side in ('west', 'east'):
        found = re.search(r'set\s+::%s_column\s+\{([^}]*)\}' % side, text)
        if not found:
            raise InputError('%s sets no %s_column' % (PLAN, side))
        columns.append(found.group(1).split()[0::2])
    return columns


# The boxes of scripts/report_regions.tcl, from the macro columns of the floorplan plan.
def regions_of(design, masters, kinds, core):
    macros = [index for index, kind in enumerate(kinds) if kind == 'macro' and design.places[index]]

    def column(patterns):
        boxes = []
        for pattern in patterns:
            found = [index for index in macros if fnmatch.fnmatchcase(design.names[index], pattern)]
            if len(found) != 1:
                raise InputError('DEF %s: %d placed macros match %s, expected one'
                                 % (design.path, len(found), pattern))
            boxes.append(box_of(design, masters, found[0]))
        return boxes

    west_patterns, east_patterns = plan_columns()
    west = column(west_patterns)
    east = column(east_patterns)
    if len(west) < 2 or len(east) < 6:
        raise InputError('%s: the regions need three west and six east macros' % PLAN)
    core_x0, core_y0, core_x1, core_y1 = core
    west_edge = max(box[2] for box in west)
    east_edge = min(box[0] for box in east)
    middle = (west_edge + east_edge) // 2
    north_edge = west[0][1]
    return [
        ('forward stages, under FD1', [(core_x0, core_y0, west_edge, west[-1][1])]),
        ('west channel', [(core_x0, west[1][3], west_edge, west[0][1])]),
        ('north strip', [(west_edge, north_edge, east_edge, core_y1)]),
        ('middle band, west', [(west_edge, core_y0, middle, north_edge)]),
        ('middle band, east', [(middle, core_y0, east_edge, north_edge)]),
        ('east channels', [(east_edge, east[pair + 1][3], core_x1, east[pair][1]) for pair in (0, 2, 4)]),
        ('east column, under IW1', [(east_edge, core_y0, core_x1, east[-1][1])]),
    ]


def region_table(design, masters, kinds, units, rows, regions, scan_twins):
    scale = float(design.dbu) ** 2
    centres = []
    for index, kind in enumerate(kinds):
        if kind in ('filler', 'macro') or design.places[index] is None:
            continue
        x0, y0, x1, y1 = box_of(design, masters, index)
        master = masters[cell_master(design, index, scan_twins)]
        centres.append(((x0 + x1) // 2, (y0 + y1) // 2, master.width * master.height, units[index]))
    table = []
    for name, boxes in regions:
        row_area = 0.0
        for row in rows:
            for x0, y0, x1, y1 in boxes:
                dx = min(x1, row[2]) - max(x0, row[0])
                dy = min(y1, row[3]) - max(y0, row[1])
                if dx > 0 and dy > 0:
                    row_area += float(dx) * dy
        cell_area = 0.0
        cells = 0
        by_unit = collections.Counter()
        for x, y, area, unit in centres:
            for x0, y0, x1, y1 in boxes:
                if x0 <= x < x1 and y0 <= y < y1:
                    cell_area += area
                    cells += 1
                    by_unit[unit] += area
        row_area /= scale
        table.append({
            'name': name,
            'boxes_um': [[value / design.dbu for value in box] for box in boxes],
            'rows_um2': row_area,
            'cells_um2': cell_area,
            'cells': cells,
            'density_pct': 100.0 * cell_area / row_area if row_area else 0.0,
            'largest_units': [{'unit': unit, 'area_um2': area} for unit, area in
                              sorted(by_unit.items(), key=lambda item: (-item[1], item[0]))[:3]],
        })
    return table


def utilization_of(design, masters, kinds, core, scan_twins):
    cells = 0.0
    macros = 0.0
    for index, kind in enumerate(kinds):
        if kind == 'macro':
            master = masters[design.masters[index]]
            macros += master.width * master.height
        elif kind != 'filler' and (masters[design.masters[index]].kind or '').startswith('CORE'):
            master = masters[cell_master(design, index, scan_twins)]
            cells += master.width * master.height
    core_area = float(core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    return {'cells_um2': cells, 'core_um2': core_area, 'macros_um2': macros,
            'pct': 100.0 * cells / (core_area - macros)}


# REPORT

def table_text(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    numeric = [all(re.fullmatch(r'-?[\d.]+', str(row[column])) for row in rows)
               for column in range(len(headers))]
    lines = []
    for number, row in enumerate([headers] + rows):
        cells = [str(value).rjust(widths[column]) if numeric[column] else str(value).ljust(widths[column])
                 for column, value in enumerate(row)]
        lines.append('  '.join(cells).rstrip())
        if number == 0:
            lines.append('  '.join('-' * width for width in widths))
    return lines


def unit_rows(rows):
    return [[row['name'], row['cells'], row['registers'], '%.0f' % row['area_um2'],
             '%.1f' % row['share_pct'], row['shared_cells']] for row in rows]


def report(figures):
    lines = ['Standard-cell area of %s by unit' % figures['design'], '']
    lines.append('Input: %s (%s)' % (figures['input'], 'DEF' if figures['kind'] == 'def' else 'netlist'))
    lines.append('Flip-flops counted as their scan twins: %s' % ('yes' if figures['scan_twins'] else 'no'))
    lines.append('Fill and decap cells (LEF class CORE SPACER) and macros are left out of the cell area.')
    lines.append(RULE)
    lines.append(ENDPOINTS)

    headers = ['unit', 'cells', 'registers', 'area um2', 'share %', 'shared cells']
    total = figures['totals']
    lines += ['', 'BY UNIT']
    lines += table_text(headers, unit_rows(figures['units']) + [
        ['total', total['cells'], total['registers'], '%.0f' % total['area_um2'], '100.0',
         total['shared_cells']]])
    lines += ['', 'BY SUBUNIT, units of %.0f %% of the area or more (shared: reaching several subunits)'
              % LARGE_UNIT_SHARE]
    lines += table_text(['subunit'] + headers[1:], unit_rows(figures['subunits']))

    macros = figures['macros']
    lines += ['', 'MACROS (%d, %.0f um2, left out of the cell area)'
              % (sum(row['macros'] for row in macros), sum(row['area_um2'] for row in macros))]
    lines += table_text(['unit', 'macros', 'area um2'],
                        [[row['name'], row['macros'], '%.0f' % row['area_um2']] for row in macros])

    if figures['categories']:
        lines += ['', 'BY ORIGIN (cells named by synthesis or by the layout flow; "(other)" matches no rule)']
        lines += table_text(['category', 'pattern', 'cells', 'area um2'],
                            [[row['category'], row['pattern'], row['cells'], '%.0f' % row['area_um2']]
                             for row in figures['categories']])
        lines += ['', 'Category totals: ' + ', '.join('%s %d' % pair for pair in figures['category_totals'])]

    if figures['regions']:
        lines += ['', 'BY REGION (cells by centre, fillers left out)']
        lines += table_text(
            ['region', 'rows um2', 'cells um2', 'cells', 'density %', 'largest units (um2)'],
            [[row['name'], '%.0f' % row['rows_um2'], '%.0f' % row['cells_um2'], row['cells'],
              '%.1f' % row['density_pct'],
              ', '.join('%s %.0f' % (entry['unit'], entry['area_um2']) for entry in row['largest_units'])]
             for row in figures['regions']])
        if figures['unplaced']:
            lines.append('%d cells without placement are in no region.' % figures['unplaced'])
        use = figures['utilization']
        lines += ['', 'Utilization %.2f %% (cells %.0f um2 over core %.0f um2 less macros %.0f um2)'
                  % (use['pct'], use['cells_um2'], use['core_um2'], use['macros_um2'])]
    return '\n'.join(lines) + '\n'


def figures_of(design, masters, sites, scan_twins):
    kinds, units, subunits, shared_unit, shared_subunit = attribute(design, masters)
    unit_list, whole = unit_table(design, masters, kinds, units, shared_unit, scan_twins)
    order = [row['name'] for row in unit_list]
    large = {row['name'] for row in unit_list if row['share_pct'] >= LARGE_UNIT_SHARE}
    subunit_list, _ = unit_table(design, masters, kinds, subunits, shared_subunit, scan_twins)
    subunit_list = [row for row in subunit_list if unit_of(row['name']) in large]
    for row in subunit_list:
        row['share_pct'] = 100.0 * row['area_um2'] / whole if whole else 0.0
    subunit_list.sort(key=lambda row: (order.index(unit_of(row['name'])), -row['area_um2']))
    figures = {
        'design': design.module or os.path.basename(design.path),
        'input': design.path,
        'kind': design.kind,
        'scan_twins': scan_twins,
        'rule': RULE,
        'endpoints': ENDPOINTS,
        'units': unit_list,
        'totals': {
            'cells': sum(row['cells'] for row in unit_list),
            'registers': sum(row['registers'] for row in unit_list),
            'area_um2': whole,
            'shared_cells': sum(row['shared_cells'] for row in unit_list),
        },
        'subunits': subunit_list,
        'macros': macro_table(design, masters, kinds, units),
        'categories': [],
        'category_totals': [],
        'regions': [],
        'unplaced': 0,
        'utilization': None,
    }
    if design.kind != 'def':
        return figures

    categories = category_table(design, masters, kinds, scan_twins)
    counts = collections.Counter()
    for row in categories:
        counts[row['category']] += row['cells']
    figures['categories'] = categories
    figures['category_totals'] = [(name, counts[name])
                                  for name in dict.fromkeys(row['category'] for row in categories)]

    rows = row_boxes(design, sites)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    regions = regions_of(design, masters, kinds, core)
    figures['regions'] = region_table(design, masters, kinds, units, rows, regions, scan_twins)
    figures['unplaced'] = sum(1 for index, kind in enumerate(kinds)
                              if kind not in ('filler', 'macro') and design.places[index] is None)
    figures['utilization'] = utilization_of(design, masters, kinds, core, scan_twins)
    return figures


def main():
    parser = argparse.ArgumentParser(description='Standard-cell area by unit and floorplan region.')
    parser.add_argument('--lef', action='append', required=True, help='LEF with cell and macro sizes (repeat)')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--netlist', help='flat structural Verilog netlist')
    source.add_argument('--def', dest='def_file', help='placed or routed DEF')
    parser.add_argument('--scan-twins', action=argparse.BooleanOptionalAction, default=None,
                        help='count each flip-flop as its scan twin (default: on for a netlist, off for a DEF)')
    parser.add_argument('--out', help='text report (default: standard output)')
    parser.add_argument('--json', help='the same figures as JSON')
    args = parser.parse_args()
    started = time.time()

    try:
        masters, sites = read_lefs(args.lef)
        if args.netlist:
            design = NetlistParser(args.netlist).parse(masters)
        else:
            design = read_def(args.def_file, masters)
        scan_twins = design.kind == 'netlist' if args.scan_twins is None else args.scan_twins
        if scan_twins:
            missing = sorted({SCAN_TWINS[name] for name in design.masters if name in SCAN_TWINS} - set(masters))
            if missing:
                raise InputError('scan twin %s is in none of the LEFs' % missing[0])
        figures = figures_of(design, masters, sites, scan_twins)
    except InputError as error:
        sys.exit('unit_area: %s' % error)

    text = report(figures)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(figures, handle, indent=1)
            handle.write('\n')
    print('unit_area: %d components in %.1f s' % (len(design.names), time.time() - started), file=sys.stderr)


if __name__ == '__main__':
    main()
