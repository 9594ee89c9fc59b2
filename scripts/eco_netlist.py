#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesized netlist.

usage: eco_netlist.py [--cones] [--prefix NAME] LAYOUT.v LAYOUT_REGISTERS.tsv NEW.v NEW_REGISTERS.tsv OUT_DIR LIB...

Registers are matched by their RTL names (the registers.tsv of each synthesis), macros and
clock gates by instance name, ports by name. Both netlists are simulated from the same
random values of those sources in functional mode (scan_en at 0). A register, clock gate,
macro input or output port whose next state or value differs, or that is new, has its
fan-in cone copied from the new netlist, and the copy stops at every net whose simulated
function the layout already carries (or its inverse, through one inverter). Cells of the
layout that are left without load are removed. OUT_DIR gets patch.tcl for the layout
script and patch.txt, the record of what was found and done.

New cells and nets are named from NAME (eco_ unless --prefix names another), so that a second
ECO on a layout keeps clear of the first one's names.

With --cones, for a change in metal only, nothing is copied or removed: the cones go to
OUT_DIR/cones.v as one module of plain logic whose inputs are the layout nets where the cut
was made (cones.map names them) and whose outputs feed the changed registers.
"""

import collections
import hashlib
import itertools
import os
import re
import sys

import numpy

WORDS = 256  # 16,384 patterns
SCAN_ENABLE = 'scan_en'

# LIBERTY


def groups(text, start=0, end=None):
    """Yields (keyword, argument, body) for each group directly inside text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
    index = start
    while True:
        match = pattern.search(text, index, end)
        if not match:
            return
        depth = 1
        scan = match.end()
        while depth:
            char = text[scan]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            scan += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():scan - 1]
        index = scan


def attributes(body):
    """Simple attributes of a group body, nested groups left out."""
    flat = body
    for _, _, inner in list(groups(body)):
        flat = flat.replace(inner, '')
    return {key: value.strip().strip('"') for key, value in re.findall(r'(\w+)\s*:\s*([^;]*);', flat)}


def liberty_expression(text):
    """A Liberty function as a Python expression over numpy words."""
    text = re.sub(r'(\w+)\s*\'', r'!\1', text)
    while ")'" in text:
        close = text.index(")'")
        depth = 0
        for open_index in range(close, -1, -1):
            depth += {')': 1, '(': -1}.get(text[open_index], 0)
            if depth == 0:
                break
        text = text[:open_index] + '!' + text[open_index:close + 1] + text[close + 2:]
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b1\b', 'ONES', text)
    text = re.sub(r'\b0\b', 'ZERO', text)
    return compile(text, text, 'eval')


def liberty_verilog(text, pins):
    """A Liberty function as a Verilog expression, its pins replaced by the names given."""
    text = re.sub(r'(\w+)\s*\'', r'!\1', text)
    while ")'" in text:
        close = text.index(")'")
        depth = 0
        for open_index in range(close, -1, -1):
            depth += {')': 1, '(': -1}.get(text[open_index], 0)
            if depth == 0:
                break
        text = text[:open_index] + '!' + text[open_index:close + 1] + text[close + 2:]
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b1\b', "1'b1", text)
    text = re.sub(r'\b0\b', "1'b0", text)
    return re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: pins.get(match.group(1), match.group(1)), text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for _, library_name, library_body in groups(text):
            for keyword, name, body in groups(library_body):
                if keyword != 'cell':
                    continue
                cell = {'inputs': [], 'outputs': {}, 'state': None,
                        'clock_gate': 'clock_gating_integrated_cell' in attributes(body)}
                for kind, argument, inner in groups(body):
                    values = attributes(inner)
                    if kind == 'pin':
                        if values.get('direction') == 'output':
                            cell['outputs'][argument] = values.get('function')
                        elif values.get('direction') == 'input':
                            cell['inputs'].append(argument)
                    elif kind in ('ff', 'latch'):
                        names = [item.strip() for item in argument.split(',')]
                        cell['state'] = {'q': names[0], 'qn': names[1] if len(names) > 1 else None,
                                         'next': values.get('next_state') or values.get('data_in'),
                                         'clear': values.get('clear'),
                                         'preset': values.get('preset')}
                cells[name] = cell
    return cells


# NETLIST


class Netlist:
    """A flat gate-level netlist: ports, and instances with one net name per pin bit."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\\(\S+)\s', lambda m: m.group(1).replace(' ', '') + ' ', text)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.cells = {}
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+)$', statement, re.S)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in names.split(','):
                    name = name.strip()
                    if msb is not None:
                        self.ranges[name] = (int(msb), int(lsb))
                    if kind in ('input', 'output', 'inout'):
                        self.ports[name] = kind
                continue
            instance = re.match(r'([\w$]+)\s+([^\s(]+)\s*\((.*)\)$', statement, re.S)
            if not instance:
                raise SystemExit(f'eco_netlist: unparsed statement in {path}: {statement[:120]}')
            cell, name, pins = instance.groups()
            connections = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', pins, re.S):
                bits = self.bits(pin.group(2).strip())
                if bits:
                    connections[pin.group(1)] = bits
            self.cells[name] = cell
            self.instances[name] = connections

    def bits(self, text):
        """Net names of a connection, most significant first."""
        if not text:
            return []
        if text.startswith('{'):
            names = []
            for part in text[1:-1].split(','):
                names += self.bits(part.strip())
            return names
        constant = re.match(r"\d+'b([01]+)$", text)
        if constant:
            return ['1\'b' + bit for bit in constant.group(1)]
        if text in self.ranges:
            msb, lsb = self.ranges[text]
            step = -1 if msb >= lsb else 1
            return [f'{text}[{index}]' for index in range(msb, lsb + step, step)]
        return [text]

    def port_bits(self, name):
        if name in self.ranges:
            return self.bits(name)
        return [name]


def read_registers(path):
    """Instance name to RTL register name, from a registers.tsv of synthesis."""
    names = {}
    for line in open(path):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) >= 3 and fields[1] == 'kept':
            names[fields[2]] = fields[0]
    return names


# SIMULATION


FOCUS = {}


def source_values(key):
    """Random words for a source, the same in both netlists. Each eighth of the patterns has
    its own bias, so that wide conditions such as an address decode also come true."""
    if key in FOCUS:
        return FOCUS[key]
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'little')
    generator = numpy.random.default_rng(seed)
    values = numpy.empty(WORDS, dtype=numpy.uint64)
    biases = (0.5, 1 / 16, 15 / 16, 1 / 8, 7 / 8, 1 / 4, 3 / 4, 1 / 32)
    part = WORDS // len(biases)
    for number, probability in enumerate(biases):
        bits = generator.random((part, 64)) < probability
        values[number * part:(number + 1) * part] = numpy.packbits(
            bits, axis=1, bitorder='little').view(numpy.uint64).ravel()
    return values


ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)


class Simulation:
    """Values of every net, from random sources, in functional mode."""

    def __init__(self, netlist, library, registers, scan_enable_value, macros):
        self.netlist = netlist
        self.library = library
        self.registers = registers
        self.macros = macros
        self.values = {"1'b1": ONES, "1'b0": ZERO}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.expressions = {}
        self.sources = {}
        self.supports = {}
        for name, pins in netlist.instances.items():
            cell = netlist.cells[name]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if self.is_output(cell, pin):
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for port, kind in netlist.ports.items():
            for index, net in enumerate(reversed(netlist.port_bits(port))):
                if kind == 'input':
                    value = ONES if scan_enable_value and port == SCAN_ENABLE else \
                        ZERO if port == SCAN_ENABLE else source_values(('port', port, index))
                    self.values[net] = value
                    if port != SCAN_ENABLE:
                        self.sources[net] = ('port', port, index)
                else:
                    self.loads[net].append(('<port>', port, index))

    def is_output(self, cell, pin):
        if cell in self.macros:
            return '_DOUT' in pin
        return pin in self.library[cell]['outputs']

    def key(self, instance):
        return self.registers.get(instance, instance)

    def compile(self, text):
        if text not in self.expressions:
            self.expressions[text] = liberty_expression(text)
        return self.expressions[text]

    def evaluate(self, expression, pins):
        scope = {'ONES': ONES, 'ZERO': ZERO}
        for name in re.findall(r'[A-Za-z_]\w*', expression):
            if name not in ('ONES', 'ZERO') and name not in scope:
                scope[name] = self.value(pins[name][0]) if name in pins else ZERO
        return eval(self.compile(expression), scope)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = ZERO  # undriven reads 0
                stack.pop()
                continue
            instance, pin, index = self.driver[current]
            cell = self.netlist.cells[instance]
            pins = self.netlist.instances[instance]
            if cell in self.macros:
                key = ('macro', instance, pin, len(pins[pin]) - 1 - index)
                self.values[current] = source_values(key)
                self.sources[current] = key
                stack.pop()
                continue
            info = self.library[cell]
            if info['state'] or info['clock_gate']:
                key = ('state', self.key(instance))
                base = source_values(key)
                inverted = info['state'] and pin == info['state']['qn'] or \
                    info['outputs'].get(pin) == 'IQN'
                self.values[current] = ~base if inverted else base
                self.sources[current] = key
                stack.pop()
                continue
            function = info['outputs'][pin]
            inputs = [pins[name][0] for name in re.findall(r'[A-Za-z_]\w*', function)
                      if name in pins]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(function, pins)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The sources that a net depends on by structure, as bits of an integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            self.value(current)
            if current in self.sources:
                self.supports[current] = source_bit(self.sources[current])
                stack.pop()
                continue
            if current.startswith("1'b") or current not in self.driver:
                self.supports[current] = 0
                stack.pop()
                continue
            instance, pin, _ = self.driver[current]
            cell = self.library[self.netlist.cells[instance]]
            inputs = [self.netlist.instances[instance][name][0]
                      for name in re.findall(r'[A-Za-z_]\w*', cell['outputs'][pin])
                      if name in self.netlist.instances[instance]]
            missing = [item for item in inputs if item not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            total = 0
            for item in inputs:
                total |= self.supports[item]
            self.supports[current] = total
            stack.pop()
        return self.supports[net]

    def next_state(self, instance):
        """Next state and clear of a register, or the enable of a clock gate."""
        cell = self.library[self.netlist.cells[instance]]
        pins = self.netlist.instances[instance]
        if cell['state']:
            state = cell['state']
            result = {'next': self.evaluate(state['next'], pins)}
            for part in ('clear', 'preset'):
                if state[part]:
                    result[part] = self.evaluate(state[part], pins)
            return result
        return {pin: self.value(pins[pin][0]) for pin in cell['inputs']
                if pin not in ('CLK',) and pin in pins}


SOURCE_INDEX = {}


def source_bit(key):
    if key not in SOURCE_INDEX:
        SOURCE_INDEX[key] = len(SOURCE_INDEX)
    return 1 << SOURCE_INDEX[key]


def tcl(names):
    """A name, or a list of names, quoted for Tcl."""
    if isinstance(names, str):
        return '{' + names + '}'
    return '{' + ' '.join('{' + name + '}' for name in names) + '}'


def signature(values):
    return hashlib.blake2b(values.tobytes(), digest_size=16).digest()


# PATCH


def main():
    arguments = sys.argv[1:]
    cones_only = '--cones' in arguments
    if cones_only:
        arguments.remove('--cones')
    prefix = 'eco_'
    if '--prefix' in arguments:
        index = arguments.index('--prefix')
        prefix = arguments[index + 1]
        del arguments[index:index + 2]
    layout_path, layout_registers, new_path, new_registers, out_dir, *libraries = arguments
    os.makedirs(out_dir, exist_ok=True)
    library = read_liberty(libraries)
    macros = {'RM_IHPSG13_2P_512x32_c2_bm_bist', 'RM_IHPSG13_2P_256x32_c2_bm_bist'}
    layout = Netlist(layout_path)
    new = Netlist(new_path)
    layout_names = read_registers(layout_registers)
    new_names = read_registers(new_registers)
    for netlist in (layout, new):
        unknown = sorted({cell for cell in netlist.cells.values()
                          if cell not in library and cell not in macros})
        if unknown:
            raise SystemExit(f'eco_netlist: cells without a Liberty view: {unknown[:10]}')

    old = Simulation(layout, library, layout_names, False, macros)
    old_scan = Simulation(layout, library, layout_names, True, macros)
    patched = Simulation(new, library, new_names, False, macros)
    record = []

    def sequential(netlist, instance):
        info = library.get(netlist.cells[instance])
        return info is not None and (info['state'] is not None or info['clock_gate'])

    # CLOCK NETWORK OF THE LAYOUT

    # Nets that carry a clock: from the clock ports through buffers, inverters and clock
    # gates. They are never taken as the function of a data net.
    clock_nets = set()
    frontier = [net for port in ('clk', 'pclk') for net in layout.port_bits(port)]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin, _ in old.loads.get(net, []):
            if instance == '<port>':
                continue
            cell = layout.cells[instance]
            if cell in macros or (library[cell]['state'] and not library[cell]['clock_gate']):
                continue
            for output in library[cell]['outputs']:
                frontier += layout.instances[instance].get(output, [])

    # COMPARE POINTS

    def same_function(new_net, old_net):
        """Same simulated values and the same sources by structure. A difference that shows
        only under a rare condition still shows in the sources, where one netlist reads a
        register that the other lacks."""
        return signature(patched.value(new_net)) == signature(old.value(old_net)) and \
            patched.support(new_net) == old.support(old_net)

    old_points = {}
    for instance in layout.instances:
        if layout.cells[instance] not in macros and sequential(layout, instance):
            old_points[layout_names.get(instance, instance)] = instance
    changed = []
    new_registers_found = []
    for instance in new.instances:
        if new.cells[instance] in macros or not sequential(new, instance):
            continue
        key = new_names.get(instance, instance)
        if key not in old_points:
            new_registers_found.append(instance)
            continue
        ours = new.instances[instance]
        theirs = layout.instances[old_points[key]]
        differing = []
        for pin, nets in ours.items():
            if pin in library[new.cells[instance]]['outputs'] or pin in ('CLK', 'SCD', 'SCE'):
                continue
            if pin not in theirs or not same_function(nets[0], theirs[pin][0]):
                differing.append(pin)
        if differing:
            changed.append((instance, old_points[key], differing))
    removed_registers = sorted(set(old_points) - {new_names.get(name, name) for name in new.instances})
    if removed_registers:
        raise SystemExit(f'eco_netlist: registers of the layout missing from the new netlist: {removed_registers[:10]}')

    changed_macro_pins = []
    for instance, pins in new.instances.items():
        if new.cells[instance] not in macros:
            continue
        for pin, nets in pins.items():
            if '_DOUT' in pin:
                continue
            old_nets = layout.instances[instance][pin]
            for net, old_net in zip(nets, old_nets):
                if not same_function(net, old_net):
                    changed_macro_pins.append((instance, pin))
                    break
    changed_outputs = []
    for port, kind in new.ports.items():
        if kind != 'output' or port.startswith('scan_out'):
            continue
        for net, old_net in zip(new.port_bits(port), layout.port_bits(port)):
            if not same_function(net, old_net):
                changed_outputs.append(port)
                break
    if changed_macro_pins or changed_outputs:
        raise SystemExit(f'eco_netlist: macro inputs {changed_macro_pins} or outputs {changed_outputs} '
                         'changed; this patch handles registers only')

    # FUNCTIONS THE LAYOUT ALREADY CARRIES

    # Only nets whose function does not depend on scan_en, and no clock net.
    carried = collections.defaultdict(list)
    constant_signatures = {signature(ONES), signature(ZERO)}
    for net in list(old.driver) + [net for net in old.sources if old.sources[net][0] == 'port']:
        if net in clock_nets or net.startswith("1'b"):
            continue
        value = old.value(net)
        if signature(value) != signature(old_scan.value(net)):
            continue
        carried[signature(value)].append(net)

    def is_tie(simulation, net):
        driver = simulation.driver.get(net)
        return driver is not None and simulation.netlist.cells[driver[0]].startswith('sg13g2_tie')

    def candidates(net):
        """Layout nets with the function of a net of the new netlist, and whether inverted."""
        value = patched.value(net)
        for inverted, wanted in ((False, value), (True, ~value)):
            found = carried.get(signature(wanted), [])
            if signature(wanted) in constant_signatures:
                # a constant only for a tie cell, since a rare condition can look constant
                if not is_tie(patched, net):
                    return [], False
                found = [item for item in found if is_tie(old, item)]
            found = [item for item in found if old.support(item) == patched.support(net)]
            if found:
                return sorted(found, key=lambda item: len(old.loads[item])), inverted
        return [], False

    if cones_only:
        write_cones(out_dir, new, patched, old, carried, library, changed, candidates, sequential,
                    same_function, layout, new_names, layout_path, new_path)
        return

    # COPY OF THE CONES

    lines = []
    counts = collections.Counter()
    created = {}
    new_cells = []
    copied_from = {}

    def new_net():
        counts['net'] += 1
        name = f'{prefix}net_{counts["net"]}'
        lines.append(f'eco_net {name}')
        return name

    def spec(value):
        """Tcl list of candidate nets, from a created net name or a quoted list."""
        return value if value.startswith('{') else tcl([value])

    def place_of(net):
        """Tcl net specification of the layout net (or candidates) with the new net's function."""
        if net in created:
            return created[net]
        if net.startswith("1'b"):
            found = [item for item in carried.get(signature(patched.value(net)), []) if is_tie(old, item)]
            if not found:
                raise SystemExit(f'eco_netlist: no tie net in the layout for {net}')
            created[net] = tcl(found)
            return created[net]
        found, inverted = candidates(net)
        if found and not inverted:
            counts['reused'] += 1
            created[net] = tcl(found)
            return created[net]
        if found and inverted:
            counts['inverted'] += 1
            output = new_net()
            counts['cell'] += 1
            name = f'{prefix}cell_{counts["cell"]}'
            lines.append(f'eco_cell {name} sg13g2_inv_1')
            lines.append(f'eco_connect {name} A {tcl(found)}')
            lines.append(f'eco_connect {name} Y {tcl([output])}')
            new_cells.append((name, 'sg13g2_inv_1', 'inverter of ' + found[0]))
            created[net] = output
            return output
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f'eco_netlist: {net} has no driver and no twin in the layout')
        instance, pin, _ = driver
        if instance in copied_from:
            copy_cell(instance)
            return created[net]
        if sequential(new, instance):
            raise SystemExit(f'eco_netlist: register output {net} has no twin in the layout')
        copy_cell(instance)
        return created[net]

    def copy_cell(instance):
        if instance in copied_from:
            return
        cell = new.cells[instance]
        counts['cell'] += 1
        name = f'{prefix}cell_{counts["cell"]}'
        copied_from[instance] = name
        lines.append(f'eco_cell {name} {cell}')
        new_cells.append((name, cell, instance))
        outputs = library[cell]['outputs']
        for pin, nets in new.instances[instance].items():
            if pin in outputs:
                created[nets[0]] = new_net()
        for pin, nets in new.instances[instance].items():
            if pin in outputs:
                lines.append(f'eco_connect {name} {pin} {tcl([created[nets[0]]])}')
        for pin, nets in new.instances[instance].items():
            if pin not in outputs:
                lines.append(f'eco_connect {name} {pin} {spec(place_of(nets[0]))}')

    def clock_port(instance):
        """The clock port behind a new register's clock pin, through buffers and clock gates."""
        net = new.instances[instance]['CLK'][0]
        for _ in range(64):
            for port in ('clk', 'pclk'):
                if net in new.port_bits(port):
                    return port
            driver = patched.driver.get(net)
            if driver is None:
                break
            pins = new.instances[driver[0]]
            net = (pins.get('CLK') or pins.get('A') or [None])[0]
            if net is None:
                break
        raise SystemExit(f'eco_netlist: no clock port behind the new register {instance}')

    # New registers first, so that their outputs exist for the cones.
    for instance in new_registers_found:
        cell = new.cells[instance]
        for pin, nets in new.instances[instance].items():
            if pin in library[cell]['outputs']:
                created[nets[0]] = new_net()
        lines.append(f'eco_register {tcl(instance)} {cell}')
        for pin, nets in new.instances[instance].items():
            if pin in library[cell]['outputs']:
                lines.append(f'eco_connect {tcl(instance)} {pin} {tcl([created[nets[0]]])}')
    for instance in new_registers_found:
        for pin, nets in new.instances[instance].items():
            if pin in library[new.cells[instance]]['outputs'] or pin == 'CLK':
                continue
            lines.append(f'eco_connect {tcl(instance)} {pin} {spec(place_of(nets[0]))}')
        lines.append(f'eco_clock {tcl(instance)} {clock_port(instance)}')

    # Changed registers keep their cell and name, and their inputs move to the copies.
    detached = []
    for instance, old_instance, parts in changed:
        cell = library[new.cells[instance]]
        for pin, nets in new.instances[instance].items():
            if pin in cell['outputs'] or pin == 'CLK':
                continue
            old_net = layout.instances[old_instance].get(pin, [None])[0]
            if old_net is not None and same_function(nets[0], old_net):
                continue
            lines.append(f'eco_connect {tcl(old_instance)} {pin} {spec(place_of(nets[0]))}')
            if old_net is not None:
                detached.append((old_net, (old_instance, pin, 0)))

    # GATES LEFT WITHOUT LOAD

    # Antenna diodes are no load, and go with their net.
    def real_loads(net, gone):
        return [load for load in old.loads.get(net, []) if load not in gone and
                (load[0] == '<port>' or not layout.cells[load[0]].startswith('sg13g2_antenna'))]

    reused = set()
    for line in lines:
        if line.startswith('eco_connect'):
            reused.update(re.findall(r'[^\s{}]+', line.split(None, 3)[3]))
    gone_loads = set(load for _, load in detached)
    removed = []
    stack = [net for net, _ in detached]
    while stack:
        net = stack.pop()
        if net in reused or net in clock_nets or real_loads(net, gone_loads):
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        cell = layout.cells[instance]
        if instance in removed or cell in macros or sequential(layout, instance):
            continue
        outputs = [item for pin in library[cell]['outputs']
                   for item in layout.instances[instance].get(pin, [])]
        if any(item in reused or real_loads(item, gone_loads) for item in outputs):
            continue
        removed.append(instance)
        for item in outputs:
            for load in old.loads.get(item, []):
                if load[0] != '<port>' and layout.cells[load[0]].startswith('sg13g2_antenna') \
                        and load[0] not in removed:
                    removed.append(load[0])
        for pin, nets in layout.instances[instance].items():
            if pin not in library[cell]['outputs']:
                gone_loads.add((instance, pin, 0))
                stack.append(nets[0])
    for instance in removed:
        lines.append(f'eco_remove {tcl(instance)}')

    # RECORD

    with open(os.path.join(out_dir, 'patch.tcl'), 'w') as out:
        out.write('# Generated by scripts/eco_netlist.py from\n')
        out.write(f'#   {os.path.abspath(layout_path)}\n#   {os.path.abspath(new_path)}\n')
        out.write('\n'.join(lines) + '\n')
    cell_kinds = collections.Counter(cell for _, cell, _ in new_cells)
    with open(os.path.join(out_dir, 'patch.txt'), 'w') as out:
        out.write('# Generated by scripts/eco_netlist.py\n')
        out.write(f'layout netlist        {layout_path}\nnew netlist           {new_path}\n')
        out.write(f'patterns              {WORDS * 64}\n')
        out.write(f'new registers         {len(new_registers_found)}\n')
        out.write(f'changed registers     {len(changed)}\n')
        out.write(f'copied cells          {len(new_cells)}\n')
        out.write(f'nets reused           {counts["reused"]}\n')
        out.write(f'inverted reuses       {counts["inverted"]}\n')
        out.write(f'removed cells         {len(removed)}\n\n')
        for instance in new_registers_found:
            out.write(f'new       {new_names.get(instance, instance)}  {instance}  {new.cells[instance]}\n')
        for instance, old_instance, parts in changed:
            out.write(f'changed   {new_names.get(instance, instance)}  {old_instance}  ({", ".join(parts)})\n')
        for cell, count in sorted(cell_kinds.items()):
            out.write(f'copied    {cell} {count}\n')
        for instance in removed:
            out.write(f'removed   {instance} {layout.cells[instance]}\n')
    print(open(os.path.join(out_dir, 'patch.txt')).read().split('\n\n')[0])


def write_cones(out_dir, new, patched, old, carried, library, changed, candidates, sequential,
                same_function, layout, new_names, layout_path, new_path):
    """The changed registers' cones as one module, cut at the layout's nets. Where the new
    function is the register's present data net merged by OR, AND or XOR with a product of up
    to three layout nets (either polarity), that product and the merge are built instead,
    since a whole read multiplexer would need far more spares. With OR the product only has
    to match where the present net is 0, and with AND where it is 1."""
    cuts = {}
    names = {}
    statements = []
    counts = collections.Counter()

    def name_of(net):
        if net in names:
            return names[net]
        if net.startswith("1'b"):
            return net
        found, inverted = candidates(net)
        if found:
            key = tuple(found)
            if key not in cuts:
                cuts[key] = f'cut_{len(cuts)}'
            port = cuts[key]
            if inverted:
                names[net] = f'{port}_n'
                if f'{port}_n' not in counts:
                    counts[f'{port}_n'] = 1
                    statements.append(f'  wire {port}_n = ~{port};')
            else:
                names[net] = port
            return names[net]
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f'eco_netlist: {net} has no driver and no twin in the layout')
        instance = driver[0]
        if sequential(new, instance):
            raise SystemExit(f'eco_netlist: register output {net} has no twin in the layout')
        cell = new.cells[instance]
        outputs = library[cell]['outputs']
        counts['gates'] += 1
        for pin in outputs:
            for item in new.instances[instance].get(pin, []):
                counts['net'] += 1
                names[item] = f'n_{counts["net"]}'
        pins = {pin: name_of(nets[0]) for pin, nets in new.instances[instance].items() if pin not in outputs}
        for pin, function in outputs.items():
            for item in new.instances[instance].get(pin, []):
                statements.append(f'  wire {names[item]} = {liberty_verilog(function, pins)};')
        return names[net]

    costs = {}

    def cost(net):
        """Gates that the cone of a net needs, cut at the layout's nets."""
        if net in costs:
            return costs[net]
        costs[net] = 0
        if net.startswith("1'b") or candidates(net)[0]:
            return 0
        driver = patched.driver.get(net)
        if driver is None or sequential(new, driver[0]):
            costs[net] = 10 ** 6
            return costs[net]
        instance = driver[0]
        outputs = library[new.cells[instance]]['outputs']
        costs[net] = 1 + sum(cost(nets[0]) for pin, nets in new.instances[instance].items() if pin not in outputs)
        return costs[net]

    def cone_nets(net, depth):
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = patched.driver.get(item)
                if driver is None or sequential(new, driver[0]):
                    continue
                instance = driver[0]
                outputs = library[new.cells[instance]]['outputs']
                for pin, nets in new.instances[instance].items():
                    if pin not in outputs and nets[0] not in found and not nets[0].startswith("1'b"):
                        found.add(nets[0])
                        following.append(nets[0])
            frontier = following
        return found

    # A read of one address by the core is rare in random patterns, so the product is also
    # matched on focused patterns: each is one of the patterns in which some changed
    # register's next state differs, with every source bit flipped at a rate of 1 in 8.
    differ = ZERO
    for instance, old_instance, parts in changed:
        for pin in parts:
            old_net = layout.instances[old_instance].get(pin, [None])[0]
            if old_net is not None:
                differ = differ | (old.value(old_net) ^ patched.value(new.instances[instance][pin][0]))
    indices = numpy.flatnonzero(numpy.unpackbits(differ.view(numpy.uint8), bitorder='little'))
    sims = [(old, patched)]
    if len(indices):
        generator = numpy.random.default_rng(1)
        base = generator.choice(indices, size=WORDS * 64)
        keys = set(old.sources.values()) | set(patched.sources.values())
        for key in sorted(keys, key=repr):
            bits = numpy.unpackbits(source_values(key).view(numpy.uint8), bitorder='little')[base]
            bits ^= generator.random(WORDS * 64) < 1 / 8
            FOCUS[key] = numpy.packbits(bits, bitorder='little').view(numpy.uint64)
        focused_old = Simulation(layout, old.library, old.registers, False, old.macros)
        focused_new = Simulation(new, patched.library, patched.registers, False, patched.macros)
        sims.append((focused_old, focused_new))
    pool = [net for group in carried.values() for net in group if not net.startswith("1'b")]

    def ones(word):
        return int(numpy.unpackbits(word.view(numpy.uint8)).sum())

    def rectify(old_net, new_net, support, present_support):
        """(operator, [(net, inverted)]) with the new net == present net OPERATOR product on
        every pattern, or None."""
        for operator in ('|', '&', '^'):
            cases = []
            for layout_sim, new_sim in sims:
                present = layout_sim.value(old_net)
                wanted = new_sim.value(new_net)
                if operator == '|':
                    care, goal = ~present, wanted
                elif operator == '&':
                    # the product is then what clears the present data
                    care, goal = present, ~wanted
                else:
                    care, goal = ONES, wanted ^ present
                if operator == '|' and numpy.any(present & ~wanted) or \
                        operator == '&' and numpy.any(wanted & ~present):
                    break
                cases.append((care, goal))
            else:
                covers = []
                for net in pool:
                    if old.support(net) & ~support:
                        continue
                    for inverted in (False, True):
                        words = []
                        for (layout_sim, _), (care, goal) in zip(sims, cases):
                            value = layout_sim.value(net)
                            word = ~value if inverted else value
                            if numpy.any(goal & care & ~word):
                                break
                            words.append(word)
                        else:
                            covers.append((ones(words[-1] & cases[-1][0]), net, inverted, words))
                # The product must read every source that the new function reads and the
                # present one does not, so covers on those sources are kept beside the
                # tightest ones.
                # Buffers and repeaters give one function many nets: one of each is enough.
                covers.sort(key=lambda item: item[0])
                distinct = {}
                for item in covers:
                    distinct.setdefault(tuple(signature(word) for word in item[3]), item)
                covers = list(distinct.values())
                needed = support & ~present_support
                tightest = covers[:40]
                readers = [item for item in covers if old.support(item[1]) & needed][:40]

                def choices(size):
                    if not needed:
                        yield from itertools.combinations(tightest, size)
                        return
                    for first in readers:
                        for rest in itertools.combinations([item for item in tightest if item is not first], size - 1):
                            yield (first,) + rest

                for size in (1, 2, 3, 4):
                    for chosen in choices(size):
                        reads = 0
                        for item in chosen:
                            reads |= old.support(item[1])
                        if needed & ~reads:
                            continue
                        for number, (care, goal) in enumerate(cases):
                            word = ONES
                            for item in chosen:
                                word = word & item[3][number]
                            if numpy.any((word ^ goal) & care):
                                break
                        else:
                            terms = [(item[1], item[2]) for item in chosen]
                            return ('& ~' if operator == '&' else operator), terms
        return None

    merges = {'|': lambda a, b: a | b, '&': lambda a, b: a & b, '^': lambda a, b: a ^ b}
    connections = []
    for instance, old_instance, parts in changed:
        cell = library[new.cells[instance]]
        for pin, nets in new.instances[instance].items():
            if pin in cell['outputs'] or pin == 'CLK':
                continue
            old_net = layout.instances[old_instance].get(pin, [None])[0]
            if old_net is not None and same_function(nets[0], old_net):
                continue
            output = f'out_{len(connections)}'
            wanted = signature(patched.value(nets[0]))
            best = (cost(nets[0]), None)
            if old_net is not None:
                present = old.value(old_net)
                for item in sorted(cone_nets(nets[0], 8) - {nets[0]}):
                    value = patched.value(item)
                    for operator, merge in merges.items():
                        for inverted in (False, True):
                            if signature(merge(present, ~value if inverted else value)) == wanted:
                                price = cost(item) + 1
                                if price < best[0]:
                                    best = (price, (item, operator, inverted))
            if old_net is not None:
                product = rectify(old_net, nets[0], patched.support(nets[0]) | old.support(old_net),
                                  old.support(old_net))
                if product is not None and len(product[1]) + 1 < best[0]:
                    operator, terms = product
                    for net in [old_net] + [net for net, _ in terms]:
                        if (net,) not in cuts:
                            cuts[(net,)] = f'cut_{len(cuts)}'
                    text = ' & '.join(('~' if inverted else '') + cuts[(net,)] for net, inverted in terms)
                    statements.append(f'  assign {output} = {cuts[(old_net,)]} {operator} ({text});')
                    connections.append((output, old_instance, pin, new_names.get(instance, instance),
                                        f'present data {operator} ({" & ".join(("~" if inverted else "") + net for net, inverted in terms)})'))
                    continue
            if best[1] is None:
                statements.append(f'  assign {output} = {name_of(nets[0])};')
                connections.append((output, old_instance, pin, new_names.get(instance, instance), 'whole cone'))
            else:
                item, operator, inverted = best[1]
                key = (old_net,)
                if key not in cuts:
                    cuts[key] = f'cut_{len(cuts)}'
                term = ('~' if inverted else '') + name_of(item)
                statements.append(f'  assign {output} = {cuts[key]} {operator} {term};')
                connections.append((output, old_instance, pin, new_names.get(instance, instance),
                                    f'present data {operator} {"~" if inverted else ""}{item}'))

    ports = list(cuts.values()) + [output for output, *_ in connections]
    with open(os.path.join(out_dir, 'cones.v'), 'w') as out:
        out.write('// Generated by scripts/eco_netlist.py --cones\n')
        out.write(f'module eco_cones ({", ".join(ports)});\n')
        for port in cuts.values():
            out.write(f'  input {port};\n')
        for output, *_ in connections:
            out.write(f'  output {output};\n')
        out.write('\n'.join(statements) + '\nendmodule\n')
    with open(os.path.join(out_dir, 'cones.map'), 'w') as out:
        out.write('# Generated by scripts/eco_netlist.py --cones: cut inputs and the layout nets with their\n')
        out.write('# function, then outputs and the register pins they feed\n')
        for key, port in cuts.items():
            out.write(f'cut {port} {" ".join(key)}\n')
        for output, instance, pin, register, how in connections:
            out.write(f'out {output} {instance} {pin} {register}\n')
    with open(os.path.join(out_dir, 'cones.txt'), 'w') as out:
        out.write('# Generated by scripts/eco_netlist.py --cones\n')
        out.write(f'layout netlist        {layout_path}\nnew netlist           {new_path}\n')
        out.write(f'patterns              {WORDS * 64}\n')
        out.write(f'changed registers     {len(changed)}\n')
        out.write(f'register pins         {len(connections)}\n')
        out.write(f'gates of the cones    {counts["gates"]}\n')
        out.write(f'cut nets              {len(cuts)}\n\n')
        for output, instance, pin, register, how in connections:
            out.write(f'changed   {register}  {instance} {pin}  {output} = {how}\n')
    print(open(os.path.join(out_dir, 'cones.txt')).read().split('\n\n')[0])


if __name__ == '__main__':
    main()
