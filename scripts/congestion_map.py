#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import struct
import sys
import time
import zlib


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError('%s: %s' % (path, error.strerror))


# LEF

class Layer:
    def __init__(self, name, level):
        self.name = name
        self.level = level
        self.horizontal = True
        self.pitch = 0.0
        self.width = 0.0
        self.spacing = 0.0
        self.table_runs = []
        self.table_rows = []

    def spacing_for(self, width, run):
        if not self.table_rows:
            return self.spacing
        row = self.table_rows[0][1]
        for row_width, values in self.table_rows:
            if width >= row_width:
                row = values
        value = row[0]
        for run_length, run_value in zip(self.table_runs, row):
            if run >= run_length:
                value = run_value
        return max(value, self.spacing)

    def least_spacing(self):
        if self.table_rows:
            return min(self.spacing, self.table_rows[0][1][0]) if self.spacing else self.table_rows[0][1][0]
        return self.spacing


class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = (0.0, 0.0)
        self.obstructions = []
        self.pins = {}


def lef_tokens(path):
    text = re.sub(r'#[^\n]*', '', read_text(path))
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(tokens, index):
    end = index
    while end < len(tokens) and tokens[end] != ';':
        end += 1
    return tokens[index:end], end + 1


def block_end(tokens, index, name):
    return tokens[index] == 'END' and index + 1 < len(tokens) and tokens[index + 1] == name


def skip_block(tokens, index, name):
    while index < len(tokens) and not block_end(tokens, index, name):
        index += 1
    return index + 2


def read_shapes(tokens, index, shapes):
    # LAYER and RECT statements up to a bare END, which is consumed
    layer = None
    spacing = None
    while index < len(tokens) and tokens[index] != 'END':
        words, index = statement(tokens, index)
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
            spacing = float(words[3]) if len(words) > 3 and words[2] == 'SPACING' else None
        elif words[0] in ('RECT', 'POLYGON') and layer:
            numbers = [float(word) for word in words[1:] if re.match(r'^-?[\d.]+$', word)]
            if words[1] == 'MASK':
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), spacing))
    return index + 1


def read_layer(tokens, index, layer):
    routing = False
    while index < len(tokens) and not block_end(tokens, index, layer.name):
        words, index = statement(tokens, index)
        if words[:2] == ['TYPE', 'ROUTING']:
            routing = True
        elif words[:1] == ['DIRECTION']:
            layer.horizontal = words[1] == 'HORIZONTAL'
        elif words[:1] == ['PITCH']:
            layer.pitch = float(words[1])
        elif words[:1] == ['WIDTH']:
            layer.width = float(words[1])
        elif words[:1] == ['SPACING'] and len(words) == 2:
            layer.spacing = max(layer.spacing, float(words[1]))
        elif words[:2] == ['SPACINGTABLE', 'PARALLELRUNLENGTH']:
            values = words[2:]
            cut = values.index('WIDTH')
            layer.table_runs = [float(value) for value in values[:cut]]
            for row in ' '.join(values[cut:]).split('WIDTH')[1:]:
                numbers = [float(value) for value in row.split()]
                layer.table_rows.append((numbers[0], numbers[1:]))
    return index + 2, routing


def read_macro(tokens, index, macro):
    while index < len(tokens) and not block_end(tokens, index, macro.name):
        if tokens[index] == 'PIN':
            pin = tokens[index + 1]
            shapes = macro.pins.setdefault(pin, [])
            index += 2
            while index < len(tokens) and not block_end(tokens, index, pin):
                if tokens[index] == 'PORT':
                    index = read_shapes(tokens, index + 1, shapes)
                else:
                    index = statement(tokens, index)[1]
            index += 2
        elif tokens[index] == 'OBS':
            index = read_shapes(tokens, index + 1, macro.obstructions)
        else:
            words, index = statement(tokens, index)
            if words[:2] == ['CLASS', 'BLOCK']:
                macro.block = True
            elif words[:1] == ['SIZE']:
                macro.size = (float(words[1]), float(words[3]))
    return index + 2


def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == 'LAYER':
                layer = Layer(tokens[index + 1], len(layers))
                index, routing = read_layer(tokens, index + 2, layer)
                if routing:
                    layers[layer.name] = layer
            elif word == 'VIA':
                name = tokens[index + 1]
                index += 2
                if tokens[index] in ('DEFAULT', 'GENERATED'):
                    index += 1
                shapes = []
                index = read_shapes(tokens, index, shapes) + 1
                vias[name] = [(layer, rect) for layer, rect, _ in shapes]
            elif word == 'MACRO':
                macro = Macro(tokens[index + 1])
                index = read_macro(tokens, index + 2, macro)
                macros[macro.name] = macro
            elif word in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING', 'NOISETABLE', 'CORRECTIONTABLE'):
                index = skip_block(tokens, index + 1, word)
            elif word in ('SITE', 'VIARULE', 'NONDEFAULTRULE'):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif word == 'END':
                index += 2
            else:
                index = statement(tokens, index)[1]
    if not layers:
        raise InputError('no routing layers in %s' % ', '.join(paths))
    return layers, vias, macros


# DEF

ORIENTS = {
    'N': lambda x, y, w, h: (x, y),
    'S': lambda x, y, w, h: (w - x, h - y),
    'FN': lambda x, y, w, h: (w - x, y),
    'FS': lambda x, y, w, h: (x, h - y),
    'W': lambda x, y, w, h: (h - y, x),
    'E': lambda x, y, w, h: (y, w - x),
    'FW': lambda x, y, w, h: (y, x),
    'FE': lambda x, y, w, h: (h - y, w - x),
}

RECT_PATTERN = r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)'


class PlacedMacro:
    def __init__(self, name, macro, x, y, orient, units):
        self.name = name
        self.macro = macro
        self.orient = orient
        self.units = units
        width, height = (round(value * units) for value in macro.size)
        self.size = (width, height)
        turned = orient in ('W', 'E', 'FW', 'FE')
        self.box = (x, y, x + (height if turned else width), y + (width if turned else height))

    def place(self, rect):
        corners = [ORIENTS[self.orient](round(x * self.units), round(y * self.units), *self.size)
                   for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
        return (self.box[0] + min(c[0] for c in corners), self.box[1] + min(c[1] for c in corners),
                self.box[0] + max(c[0] for c in corners), self.box[1] + max(c[1] for c in corners))


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.core = None
        self.tracks = {}
        self.macros = []
        self.macro_shapes = []
        self.obstructions = []
        self.ndr_nets = {}
        self.macro_pins = []


def def_section(text, name):
    start = re.search(r'^%s\b[^;]*;' % name, text, re.M)
    if not start:
        return ''
    return text[start.end():text.find('\nEND %s' % name, start.end())]


def def_tokens(text):
    return re.findall(r'\(|\)|;|[^\s();]+', text)


def ordered_rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def generated_via(words):
    # Cut array and enclosures
    params = {}
    key = None
    for word in words:
        if word == '+':
            key = None
        elif key is None:
            key = word
            params[key] = []
        else:
            params[key].append(word)
    numbers = {key: [int(value) for value in values] for key, values in params.items()
               if key in ('CUTSIZE', 'CUTSPACING', 'ROWCOL', 'ENCLOSURE', 'ORIGIN', 'OFFSET')}
    cut_x, cut_y = numbers['CUTSIZE']
    space_x, space_y = numbers.get('CUTSPACING', [0, 0])
    rows, columns = numbers.get('ROWCOL', [1, 1])
    origin_x, origin_y = numbers.get('ORIGIN', [0, 0])
    offsets = numbers.get('OFFSET', [0, 0, 0, 0])
    enclosures = numbers['ENCLOSURE']
    bottom, _, top = params['LAYERS']
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, side in ((bottom, 0), (top, 2)):
        x = origin_x + offsets[side]
        y = origin_y + offsets[side + 1]
        enclose_x, enclose_y = enclosures[side], enclosures[side + 1]
        shapes.append((layer, (x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                               x + width - width // 2 + enclose_x, y + height - height // 2 + enclose_y)))
    return shapes


def read_def(path, layers, lef_vias, macros):
    text = read_text(path)
    design = Design()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        design.units = int(match.group(1))
    units = design.units
    match = re.search(r'DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;', text)
    if not match:
        raise InputError('%s: no DIEAREA' % path)
    points = [int(value) for value in re.findall(r'-?\d+', match.group(1))]
    design.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    # ROWS AND TRACKS
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+', text, re.M)]
    if rows:
        starts = sorted({row[1] for row in rows})
        height = min((b - a for a, b in zip(starts, starts[1:])), default=0)
        design.core = (min(row[0] for row in rows), starts[0],
                       max(row[0] + row[2] * row[3] for row in rows), starts[-1] + height)
    for axis, start, count, step, names in re.findall(
            r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);', text, re.M):
        for name in names.split():
            if name in layers and (axis == 'Y') == layers[name].horizontal:
                design.tracks.setdefault(name, set()).update(int(start) + i * int(step) for i in range(int(count)))
    design.tracks = {name: sorted(values) for name, values in design.tracks.items()}

    # VIAS
    vias = {name: [(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    for item in def_section(text, 'VIAS').split(';'):
        words = def_tokens(item)
        if len(words) < 2 or words[0] != '-':
            continue
        if 'VIARULE' in words:
            vias[words[1]] = generated_via(words[2:])
        else:
            vias[words[1]] = [(found.group(1), ordered_rect(*(int(value) for value in found.groups()[1:])))
                              for found in re.finditer(r'\+\s*RECT\s+(\S+)\s*' + RECT_PATTERN, item)]

    # MACROS
    placed = {}
    for item in def_section(text, 'COMPONENTS').split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)',
                          item, re.S)
        if not match or match.group(2) not in macros or not macros[match.group(2)].block:
            continue
        name, master, x, y, orient = match.groups()
        instance = PlacedMacro(name, macros[master], int(x), int(y), orient, units)
        placed[name] = instance
        design.macros.append(instance)
        shapes = instance.macro.obstructions + [shape for pin in instance.macro.pins.values() for shape in pin]
        design.macro_shapes.extend((layer, instance.place(rect)) for layer, rect, _ in shapes if layer in layers)

    # ROUTING BLOCKAGES
    for item in def_section(text, 'BLOCKAGES').split(';'):
        match = re.search(r'-\s*LAYER\s+(\S+)', item)
        if match and match.group(1) in layers:
            for found in re.finditer(r'RECT\s*' + RECT_PATTERN, item):
                design.obstructions.append((match.group(1), ordered_rect(*(int(value) for value in found.groups())),
                                            layers[match.group(1)].least_spacing()))

    # SUPPLY WIRES AND VIAS
    for item in def_section(text, 'SPECIALNETS').split(';'):
        read_special_net(def_tokens(item), layers, vias, design.obstructions)

    # NON-DEFAULT RULES AND MACRO PINS
    rules = {}
    for item in def_section(text, 'NONDEFAULTRULES').split(';'):
        words = def_tokens(item)
        if len(words) > 1 and words[0] == '-':
            rules[words[1]] = {found.group(1): (int(found.group(2)), int(found.group(3) or 0)) for found in
                               re.finditer(r'\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?', item)}
    for item in def_section(text, 'NETS').split(';'):
        head, _, tail = item.partition('+')
        words = head.split()
        if len(words) < 2 or words[0] != '-':
            continue
        match = re.search(r'NONDEFAULTRULE\s+(\S+)', tail)
        if match and match.group(1) in rules:
            design.ndr_nets[words[1]] = rules[match.group(1)]
        if 'USE POWER' in tail or 'USE GROUND' in tail:
            continue
        design.macro_pins.extend((placed[instance], pin) for instance, pin in
                                 re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head) if instance in placed)
    return design


def read_special_net(words, layers, vias, obstructions):
    index = 0
    while index < len(words):
        if words[index] not in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD'):
            if words[index] == 'RECT' and index + 9 < len(words) and words[index + 1] in layers:
                corners = (int(words[index + offset]) for offset in (3, 4, 7, 8))
                obstructions.append((words[index + 1], ordered_rect(*corners), None))
            index += 1
            continue
        if words[index] == 'SHIELD':
            index += 1
        layer, width = words[index + 1], words[index + 2]
        half = int(width) // 2 if width.isdigit() else 0
        index += 3
        previous = None
        while index < len(words) and words[index] not in ('NEW', ';', '-'):
            word = words[index]
            if word == '+':
                if index + 1 < len(words) and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                    continue
                break
            if word == '(':
                close = words.index(')', index)
                x, y = words[index + 1:index + 3]
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                if previous and half and layer in layers:
                    # Supply wires end flush with their points
                    across_x = half if previous[0] == point[0] else 0
                    across_y = half if previous[1] == point[1] else 0
                    obstructions.append((layer, (min(previous[0], point[0]) - across_x,
                                                 min(previous[1], point[1]) - across_y,
                                                 max(previous[0], point[0]) + across_x,
                                                 max(previous[1], point[1]) + across_y), None))
                previous = point
                index = close + 1
                continue
            if previous and word in vias:
                obstructions.extend((via_layer, (rect[0] + previous[0], rect[1] + previous[1],
                                                 rect[2] + previous[0], rect[3] + previous[1]), None)
                                    for via_layer, rect in vias[word] if via_layer in layers)
            index += 1


# ROUTER SETTINGS

def read_settings(paths, layers):
    adjustments = {}
    signal = None
    for path in paths:
        text = read_text(path)
        for name, value in re.findall(r'^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)', text, re.M):
            for layer in layer_range(name, layers, path):
                adjustments[layer] = float(value)
        match = re.search(r'^\s*set_routing_layers\b.*-signal\s+(\S+)', text, re.M)
        if match:
            signal = layer_range(match.group(1), layers, path)
    return adjustments, signal


def layer_range(text, layers, where):
    ordered = sorted(layers, key=lambda name: layers[name].level)
    if text == '*':
        return ordered
    names = text.split('-')
    for name in names:
        if name not in layers:
            raise InputError('%s: layer %s is not a routing layer of the tech LEF' % (where, name))
    first, last = layers[names[0]].level, layers[names[-1]].level
    return [name for name in ordered if first <= layers[name].level <= last]


def flush_macro_strips(design, layers):
    # The margin beside a macro that stands flush with the core edge, as flow/route_layers.tcl
    # obstructs it at global routing. These obstructions are in no DEF.
    halo = 5 * design.units
    die, core = design.die, design.core
    strips = []
    for box in ([] if core is None else [instance.box for instance in design.macros]):
        sides = []
        if box[0] - core[0] < halo:
            sides.append(((die[0], box[1] - halo, core[0], box[3] + halo), ('Metal2', 'Metal4')))
        if core[2] - box[2] < halo:
            sides.append(((core[2], box[1] - halo, die[2], box[3] + halo), ('Metal2', 'Metal4')))
        if core[3] - box[3] < halo:
            sides.append(((box[0] - halo, core[3], box[2] + halo, die[3]), ('Metal3',)))
        for rect, names in sides:
            strips.extend((name, rect, layers[name].least_spacing()) for name in names if name in layers)
    return strips


# GCELL GRID

class Grid:
    def __init__(self, die, tile):
        self.die = die
        self.tile = tile
        self.nx = max(1, (die[2] - die[0]) // tile)
        self.ny = max(1, (die[3] - die[1]) // tile)
        self.x_low = [die[0] + i * tile for i in range(self.nx)]
        self.y_low = [die[1] + i * tile for i in range(self.ny)]
        self.x_high = self.x_low[1:] + [die[2]]
        self.y_high = self.y_low[1:] + [die[3]]
        self.x_center = [x + tile // 2 for x in self.x_low]
        self.y_center = [y + tile // 2 for y in self.y_low]

    def column(self, x):
        return min(max((x - self.die[0]) // self.tile, 0), self.nx - 1)

    def row(self, y):
        return min(max((y - self.die[1]) // self.tile, 0), self.ny - 1)

    def box(self, x, y):
        return (self.x_low[x], self.y_low[y], self.x_high[x], self.y_high[y])


def read_guides(path, layers):
    nets = []
    boxes = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words == ['('] or words == [')']:
            continue
        if len(words) == 1:
            boxes = []
            nets.append((words[0], boxes))
        elif len(words) == 5 and boxes is not None:
            if words[4] not in layers:
                raise InputError('%s:%d: layer %s is not a routing layer of the tech LEF' % (path, number, words[4]))
            try:
                boxes.append((words[4],) + tuple(int(word) for word in words[:4]))
            except ValueError:
                raise InputError('%s:%d: guide box with a bad coordinate' % (path, number))
        else:
            raise InputError('%s:%d: neither a net name nor a guide box' % (path, number))
    if not any(boxes for _, boxes in nets):
        raise InputError('%s: no guide boxes' % path)
    return nets


def infer_grid(nets, die):
    # Guides cover whole gcells, so the commonest box side is the gcell. Only the last row
    # and column reach further, to the die edge.
    sides = {}
    for _, boxes in nets:
        for _, x0, y0, x1, y1 in boxes:
            sides[x1 - x0] = sides.get(x1 - x0, 0) + 1
            sides[y1 - y0] = sides.get(y1 - y0, 0) + 1
    tile = max(sides, key=sides.get)
    if tile <= 0:
        raise InputError('guide boxes have no size')
    for name, boxes in nets:
        for layer, x0, y0, x1, y1 in boxes:
            for value, low, high in ((x0, die[0], die[2]), (x1, die[0], die[2]),
                                     (y0, die[1], die[3]), (y1, die[1], die[3])):
                if (value - low) % tile and value != high:
                    raise InputError('a guide box of net %s on %s is not made of gcells of %d units'
                                     % (name, layer, tile))
    return Grid(die, tile)


# CAPACITY

class LayerGrid:
    def __init__(self, layer, grid, tracks):
        self.horizontal = layer.horizontal
        self.tracks = tracks
        if self.horizontal:
            self.lows, highs = grid.y_low, grid.y_high
            self.centers, self.along_lows = grid.x_center, grid.x_low
            self.strips, self.edges = grid.ny, grid.nx - 1
        else:
            self.lows, highs = grid.x_low, grid.x_high
            self.centers, self.along_lows = grid.y_center, grid.y_low
            self.strips, self.edges = grid.nx, grid.ny - 1
        self.first = [bisect.bisect_left(tracks, low) for low in self.lows]
        self.count = [bisect.bisect_left(tracks, high) - first for high, first in zip(highs, self.first)]
        self.blocked = [[0] * max(self.edges, 0) for _ in range(self.strips)]
        self.free = None
        self.capacity = None
        self.pin_edges = set()

    def edge_range(self, low, high, by_gcell):
        if by_gcell and not self.horizontal:
            first = bisect.bisect_right(self.along_lows, low) - 1
            last = bisect.bisect_right(self.along_lows, high) - 2
        else:
            first = bisect.bisect_right(self.centers, low) - 1
            last = bisect.bisect_left(self.centers, high) - 1
        return max(first, 0), min(last, self.edges - 1)

    def block(self, rect, margin, by_gcell=False):
        # Tracks are lost where a wire on them would pass closer to the shape than the
        # margin, on the edges whose wire from gcell centre to gcell centre it comes near.
        # On vertical layers a macro blocks only the edges between gcells it reaches into,
        # because the router leaves open an edge that a macro only grazes.
        if self.horizontal:
            across_low, across_high, along_low, along_high = rect[1], rect[3], rect[0], rect[2]
        else:
            across_low, across_high, along_low, along_high = rect[0], rect[2], rect[1], rect[3]
        first_track = bisect.bisect_right(self.tracks, across_low - margin)
        last_track = bisect.bisect_left(self.tracks, across_high + margin)
        first_edge, last_edge = self.edge_range(along_low - margin, along_high + margin, by_gcell)
        if first_track >= last_track or first_edge > last_edge:
            return
        first_strip = max(bisect.bisect_right(self.lows, self.tracks[first_track]) - 1, 0)
        last_strip = max(bisect.bisect_right(self.lows, self.tracks[last_track - 1]) - 1, 0)
        for strip in range(first_strip, last_strip + 1):
            low = max(first_track, self.first[strip]) - self.first[strip]
            high = min(last_track, self.first[strip] + self.count[strip]) - self.first[strip]
            if high > low:
                bits = ((1 << (high - low)) - 1) << low
                row = self.blocked[strip]
                for edge in range(first_edge, last_edge + 1):
                    row[edge] |= bits


def obstruction_margin(layer, rect, units, spacing=None):
    along = (rect[2] - rect[0]) if layer.horizontal else (rect[3] - rect[1])
    if spacing is None:
        spacing = layer.spacing_for(min(rect[2] - rect[0], rect[3] - rect[1]) / units, along / units)
    return round((layer.width / 2 + spacing) * units)


def build_capacity(design, layers, grid, signal, adjustments, regions):
    units = design.units
    models = {}
    for name in signal:
        if not design.tracks.get(name):
            raise InputError('the DEF has no tracks for %s' % name)
        models[name] = LayerGrid(layers[name], grid, design.tracks[name])

    # OBSTRUCTIONS
    # Macro shapes take the table's spacing even where the LEF asks less of them, and so do
    # supply shapes. A supply shape over a macro blocks like the macro's own.
    for name, rect in design.macro_shapes:
        if name in models:
            models[name].block(rect, obstruction_margin(layers[name], rect, units), True)
    boxes = [instance.box for instance in design.macros]
    for name, rect, spacing in design.obstructions + flush_macro_strips(design, layers):
        if name in models:
            over_macro = any(box[0] <= rect[0] and rect[2] <= box[2] and box[1] <= rect[1] and rect[3] <= box[3]
                             for box in boxes)
            models[name].block(rect, obstruction_margin(layers[name], rect, units, spacing), over_macro)

    # LAYER ADJUSTMENTS
    for name, model in models.items():
        share = 1 - adjustments.get(name, 0.0)
        model.free = [[count - mask.bit_count() for mask in row] for count, row in zip(model.count, model.blocked)]
        model.capacity = [[max(int(value * share), 1) if value > 0 and share > 0 else int(value * share)
                           for value in row] for row in model.free]

    # REGION ADJUSTMENTS
    # Regions apply in turn, each to what the last left, and leave at least one track where
    # there was one. A gcell on the region's first or last row or column loses the share of
    # the tracks that the region covers in its first or last column (vertical layers) or
    # row, which can leave more or less than inside.
    for name, adjustment, box in regions:
        if name not in models:
            continue
        model = models[name]
        box = tuple(round(value * units) for value in box)
        first = (grid.column(box[0]), grid.row(box[1]))
        last = (grid.column(box[2]), grid.row(box[3]))
        if model.horizontal:
            inside = first[1] == last[1]
            first_span = (box[3] if inside else grid.y_high[first[1]]) - box[1]
            last_span = box[3] - (box[1] if inside else grid.y_low[last[1]])
        else:
            inside = first[0] == last[0]
            first_span = (box[2] if inside else grid.x_high[first[0]]) - box[0]
            last_span = box[2] - (box[0] if inside else grid.x_low[last[0]])
        pitch = layers[name].pitch * units
        first_reduce, last_reduce = math.ceil(first_span / pitch), math.ceil(last_span / pitch)
        share = 1 - adjustment
        for x in range(first[0], last[0] + 1):
            for y in range(first[1], last[1] + 1):
                strip, edge = (y, x) if model.horizontal else (x, y)
                if edge >= model.edges:
                    continue
                value = model.capacity[strip][edge]
                if x == first[0] or y == first[1]:
                    reduced = int(value - first_reduce * share)
                elif x == last[0] or y == last[1]:
                    reduced = int(value - last_reduce * share)
                else:
                    reduced = int(value * share)
                model.capacity[strip][edge] = max(reduced, 1) if value > 0 and share > 0 else max(reduced, 0)

    # MACRO PIN ACCESS
    # The router adds a track beside each macro pin of a routed net, on the side the pin
    # faces, so that the pin can be reached through a blocked gcell.
    for instance, pin in design.macro_pins:
        shapes = [(layer, rect) for layer, rect, _ in instance.macro.pins.get(pin, []) if layer in models]
        if not shapes:
            continue
        name, rect = min(shapes, key=lambda shape: layers[shape[0]].level)
        rect = instance.place(rect)
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        box = instance.box
        model = models[name]
        if model.horizontal:
            strip, edge = grid.row(y), grid.column(x) - (x - box[0] <= box[2] - x)
        else:
            strip, edge = grid.column(x), grid.row(y) - (y - box[1] <= box[3] - y)
        if 0 <= edge < model.edges:
            model.capacity[strip][edge] += 1
            model.pin_edges.add((strip, edge))
    return models


# DEMAND

def build_demand(nets, design, layers, grid, models):
    usage = {name: [[0] * max(model.edges, 0) for _ in range(model.strips)] for name, model in models.items()}
    wrong_way = 0
    for net, boxes in nets:
        rule = design.ndr_nets.get(net, {})
        seen = set()
        for name, x0, y0, x1, y1 in boxes:
            if name not in models:
                continue
            model = models[name]
            first_x, last_x = grid.column(x0), grid.column(x1 - 1)
            first_y, last_y = grid.row(y0), grid.row(y1 - 1)
            if model.horizontal:
                strips, edges = range(first_y, last_y + 1), range(first_x, last_x)
            else:
                strips, edges = range(first_x, last_x + 1), range(first_y, last_y)
            wrong_way += len(strips) > 1 and len(edges) > 0
            cost = 1
            if name in rule:
                # A wire of a non-default rule takes the tracks its width and the spacing
                # on both sides cover, as the router charges it.
                width, spacing = rule[name]
                cost = max(1, math.ceil((width + 2 * spacing) / (layers[name].pitch * design.units)))
            for strip in strips:
                for edge in edges:
                    if (name, strip, edge) not in seen:
                        seen.add((name, strip, edge))
                        usage[name][strip][edge] += cost
    return usage, wrong_way


def gcell_maps(grid, models, usage):
    # A gcell shows its edge to the east and its edge to the north, summed over the layers
    # of each direction, as the router's congestion report places an edge. The last column
    # and row show the edge before them.
    maps = {}
    for horizontal in (True, False):
        capacity = [[0] * grid.nx for _ in range(grid.ny)]
        demand = [[0] * grid.nx for _ in range(grid.ny)]
        pin_rows = [[False] * grid.nx for _ in range(grid.ny)]
        for name, model in models.items():
            if model.horizontal != horizontal or model.edges <= 0:
                continue
            for y in range(grid.ny):
                for x in range(grid.nx):
                    strip, edge = (y, min(x, model.edges - 1)) if horizontal else (x, min(y, model.edges - 1))
                    capacity[y][x] += model.capacity[strip][edge]
                    demand[y][x] += usage[name][strip][edge]
                    pin_rows[y][x] |= (strip, edge) in model.pin_edges
        maps[horizontal] = (capacity, demand, pin_rows)
    return maps


def ratio(demand, capacity):
    if capacity > 0:
        return demand / capacity
    return math.inf if demand > 0 else 0.0


# ROUTER REPORTS

def read_congestion_report(path):
    records = []
    for block in read_text(path).split('violation type:')[1:]:
        capacity = re.search(r'capacity:(\d+)', block)
        used = re.search(r'usage:(\d+)', block)
        box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', block)
        if capacity and used and box:
            records.append((block.split()[0] == 'Horizontal', int(capacity.group(1)), int(used.group(1)),
                            tuple(float(value) for value in box.groups())))
    return records


def read_route_log(path):
    # Per-layer tables of the first route
    resources, demand = {}, {}
    for line in read_text(path).splitlines():
        match = re.match(r'^(\S+)\s+(?:Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+[\d.]+%\s*$', line)
        if match and match.group(1) not in resources:
            resources[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r'^(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+\s*$', line)
        if match and match.group(1) not in demand:
            demand[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return resources, demand


# PNG

FONT = {
    ' ': '00000000000000', '!': '04040404040004', '%': '18190204081303', '(': '02040808080402',
    ')': '08040202020408', '*': '0004150e150400', '+': '0004041f040400', ',': '000000000c0408',
    '-': '0000001f000000', '.': '00000000000c0c', '/': '00010204081000', ':': '000c0c000c0c00',
    ';': '000c0c000c0408', '<': '02040810080402', '=': '00001f001f0000', '>': '08040201020408',
    '?': '0e110102040004', '[': '0e08080808080e', ']': '0e02020202020e', '_': '0000000000001f',
    '0': '0e11131519110e', '1': '040c040404040e', '2': '0e11010204081f', '3': '1f02040201110e',
    '4': '02060a121f0202', '5': '1f101e0101110e', '6': '0608101e11110e', '7': '1f010204080808',
    '8': '0e11110e11110e', '9': '0e11110f01020c',
    'A': '0e1111111f1111', 'B': '1e11111e11111e', 'C': '0e11101010110e', 'D': '1c12111111121c',
    'E': '1f10101e10101f', 'F': '1f10101e101010', 'G': '0e11101711110f', 'H': '1111111f111111',
    'I': '0e04040404040e', 'J': '0702020202120c', 'K': '11121418141211', 'L': '1010101010101f',
    'M': '111b1515111111', 'N': '11111915131111', 'O': '0e11111111110e', 'P': '1e11111e101010',
    'Q': '0e11111115120d', 'R': '1e11111e141211', 'S': '0f10100e01011e', 'T': '1f040404040404',
    'U': '1111111111110e', 'V': '11111111110a04', 'W': '1111111515150a', 'X': '11110a040a1111',
    'Y': '1111110a040404', 'Z': '1f01020408101f',
    'a': '00000e010f110f', 'b': '1010161911111e', 'c': '00000e1010110e', 'd': '01010d1311110f',
    'e': '00000e111f100e', 'f': '0609081c080808', 'g': '00000f110f010e', 'h': '10101619111111',
    'i': '04000c0404040e', 'j': '0200060202120c', 'k': '10101214181412', 'l': '0c04040404040e',
    'm': '00001a15151111', 'n': '00001619111111', 'o': '00000e1111110e', 'p': '00001e111e1010',
    'q': '00000d130f0101', 'r': '00001619101010', 's': '00000e100e011e', 't': '08081c08080906',
    'u': '0000111111130d', 'v': '00001111110a04', 'w': '0000111115150a', 'x': '0000110a040a11',
    'y': '000011110f010e', 'z': '00001f0204081f',
}


class Canvas:
    def __init__(self, width, height, colour=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(int(x0), 0), min(int(x1), self.width)
        if x1 <= x0:
            return
        line = bytes(colour) * (x1 - x0)
        for y in range(max(int(y0), 0), min(int(y1), self.height)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(line)] = line

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def ring(self, x, y, radius, colour):
        steps = 12 * radius
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            for reach in (radius, radius + 1):
                dot_x = round(x + reach * math.cos(angle))
                dot_y = round(y + reach * math.sin(angle))
                self.fill(dot_x, dot_y, dot_x + 1, dot_y + 1, colour)

    def text(self, x, y, string, colour, scale=1):
        for char in string:
            glyph = FONT.get(char, FONT['?'])
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (16 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def save(self, path):
        stride = self.width * 3
        rows = b''.join(b'\x00' + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))
        with open(path, 'wb') as handle:
            handle.write(b'\x89PNG\r\n\x1a\n')
            handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
            handle.write(chunk(b'IEND', b''))


# COLOURS

SCALE = [(0.0, (40, 60, 200)), (0.25, (0, 165, 225)), (0.5, (70, 190, 90)), (0.75, (245, 215, 40)),
         (1.0, (215, 25, 28))]
OVERFLOW = (225, 0, 225)
NO_TRACKS = (190, 190, 190)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def colour_of(value):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = max(value - low, 0) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


# PICTURE

def draw(path, grid, shown, overflow, no_tracks, macros, title, note, units):
    die = grid.die
    left, top, map_width = 64, 52, 780
    scale = map_width / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    canvas = Canvas(left + map_width + 156, top + map_height + 46)

    def pixel_x(x):
        return left + round((x - die[0]) * scale)

    def pixel_y(y):
        return top + round((die[3] - y) * scale)

    # GCELLS
    for y in range(grid.ny):
        for x in range(grid.nx):
            x0, y0, x1, y1 = grid.box(x, y)
            colour = NO_TRACKS if no_tracks[y][x] else OVERFLOW if overflow[y][x] else colour_of(shown[y][x])
            canvas.fill(pixel_x(x0), pixel_y(y1), pixel_x(x1), pixel_y(y0), colour)
    for name, box in macros:
        canvas.outline(pixel_x(box[0]), pixel_y(box[3]), pixel_x(box[2]) + 1, pixel_y(box[1]) + 1, BLACK, 2)
        canvas.text(pixel_x(box[0]) + 5, pixel_y(box[3]) + 5, name, WHITE)
    for y in range(grid.ny):
        for x in range(grid.nx):
            if overflow[y][x]:
                x0, y0, x1, y1 = grid.box(x, y)
                canvas.ring((pixel_x(x0) + pixel_x(x1)) / 2, (pixel_y(y0) + pixel_y(y1)) / 2, 7, BLACK)
    canvas.outline(pixel_x(die[0]) - 1, pixel_y(die[3]) - 1, pixel_x(die[2]) + 1, pixel_y(die[1]) + 1, BLACK, 2)

    # AXES IN UM
    step = 200 * units
    for value in range(die[0] - die[0] % step, die[2] + 1, step):
        if value >= die[0]:
            label = '%d' % (value // units)
            canvas.fill(pixel_x(value), pixel_y(die[1]) + 1, pixel_x(value) + 1, pixel_y(die[1]) + 6, BLACK)
            canvas.text(pixel_x(value) - 3 * len(label), pixel_y(die[1]) + 9, label, BLACK)
    for value in range(die[1] - die[1] % step, die[3] + 1, step):
        if value >= die[1]:
            label = '%d' % (value // units)
            canvas.fill(pixel_x(die[0]) - 6, pixel_y(value), pixel_x(die[0]) - 1, pixel_y(value) + 1, BLACK)
            canvas.text(pixel_x(die[0]) - 9 - 6 * len(label), pixel_y(value) - 3, label, BLACK)
    canvas.text(left + map_width // 2 - 18, pixel_y(die[1]) + 22, 'x (um)', BLACK)
    canvas.text(8, top - 14, 'y (um)', BLACK)

    # TITLE
    canvas.text(8, 8, title, BLACK, 2)
    canvas.text(8, 28, note, BLACK)

    # LEGEND
    x = left + map_width + 22
    canvas.text(x, top, 'demand /', BLACK)
    canvas.text(x, top + 10, 'capacity', BLACK)
    bar_top, bar_height = top + 28, 200
    for step_y in range(bar_height):
        canvas.fill(x, bar_top + step_y, x + 18, bar_top + step_y + 1, colour_of(1 - step_y / (bar_height - 1)))
    canvas.outline(x, bar_top, x + 18, bar_top + bar_height, BLACK)
    for share in (0, 0.25, 0.5, 0.75, 1.0):
        y = bar_top + round((1 - share) * (bar_height - 1))
        canvas.fill(x + 18, y, x + 23, y + 1, BLACK)
        canvas.text(x + 27, y - 3, '%d%%' % round(share * 100), BLACK)
    y = bar_top + bar_height + 20
    canvas.fill(x, y, x + 18, y + 12, OVERFLOW)
    canvas.ring(x + 9, y + 6, 7, BLACK)
    canvas.text(x + 27, y + 3, 'over 100%', BLACK)
    y += 24
    canvas.fill(x, y, x + 18, y + 12, NO_TRACKS)
    canvas.text(x + 27, y + 3, 'no tracks', BLACK)
    y += 24
    canvas.outline(x, y, x + 18, y + 12, BLACK, 2)
    canvas.text(x + 27, y + 3, 'macro', BLACK)
    y += 24
    canvas.text(x, y, 'gcell %.1f um' % (grid.tile / units), BLACK)
    canvas.save(path)


# SUMMARY

def summarize(grid, maps, models, usage, layers, reports, log_tables, units):
    lines = []
    (h_capacity, h_demand, h_pins), (v_capacity, v_demand, v_pins) = maps[True], maps[False]
    ratios = [[max(ratio(h_demand[y][x], h_capacity[y][x]), ratio(v_demand[y][x], v_capacity[y][x]))
               for x in range(grid.nx)] for y in range(grid.ny)]

    def area(x, y):
        box = grid.box(x, y)
        return '(%.1f, %.1f) - (%.1f, %.1f)' % tuple(value / units for value in box)

    lines.append('Grid: %d x %d gcells of %.2f um, from the guides' % (grid.nx, grid.ny, grid.tile / units))
    lines.append('')
    lines.append('Layer    dir  blocked   capacity  router    demand  router   (router: first global route)')
    resources, demand = log_tables
    for name in sorted(models, key=lambda item: layers[item].level):
        model = models[name]
        full = sum(count * model.edges for count in model.count)
        free = sum(map(sum, model.free))
        lines.append('%-8s %-4s %6.1f%% %10d %7s %9d %7s' % (
            name, 'H' if model.horizontal else 'V', 100.0 * (full - free) / full if full else 0.0,
            sum(map(sum, model.capacity)), resources.get(name, ('', '-'))[1],
            sum(map(sum, usage[name])), demand.get(name, ('', '-'))[1]))

    # GCELLS AT OR OVER CAPACITY
    over = [(ratios[y][x], x, y) for y in range(grid.ny) for x in range(grid.nx) if ratios[y][x] > 1.0]
    full = [(x, y) for y in range(grid.ny) for x in range(grid.nx) if ratios[y][x] == 1.0]
    at_pins = [(x, y) for x, y in full if h_pins[y][x] or v_pins[y][x]]
    lines.append('')
    lines.append('Gcells over capacity: %d' % len(over))
    for value, x, y in sorted(over, reverse=True):
        lines.append('  %-36s H %3d/%-3d V %3d/%-3d  %4.0f%%' % (
            area(x, y), h_demand[y][x], h_capacity[y][x], v_demand[y][x], v_capacity[y][x], 100 * value))
    lines.append('Gcells exactly at capacity: %d, of which %d on macro pin rows, where the router adds'
                 % (len(full), len(at_pins)))
    lines.append('a track for each pin and the pin takes it')
    others = [(x, y) for x, y in full if (x, y) not in set(at_pins)]
    for x, y in others[:20]:
        lines.append('  %-36s H %3d/%-3d V %3d/%-3d' % (
            area(x, y), h_demand[y][x], h_capacity[y][x], v_demand[y][x], v_capacity[y][x]))
    if len(others) > 20:
        lines.append('  and %d more' % (len(others) - 20))
    counted = [ratios[y][x] for y in range(grid.ny) for x in range(grid.nx)
               if h_capacity[y][x] > 0 or v_capacity[y][x] > 0]
    lines.append('Gcells with tracks: %d, over 80%%: %.2f%%, over 90%%: %.2f%%' % (
        len(counted), 100.0 * sum(value > 0.8 for value in counted) / len(counted),
        100.0 * sum(value > 0.9 for value in counted) / len(counted)))

    # REGION MAXIMA
    lines.append('')
    lines.append('Die in ninths: highest gcell and gcells over 90%')
    names = [['south-west', 'south', 'south-east'], ['west', 'centre', 'east'],
             ['north-west', 'north', 'north-east']]
    for band in range(3):
        for part in range(3):
            cells = [(ratios[y][x], x, y) for y in range(band * grid.ny // 3, (band + 1) * grid.ny // 3)
                     for x in range(part * grid.nx // 3, (part + 1) * grid.nx // 3)]
            value, x, y = max(cells)
            lines.append('  %-10s %4.0f%% at %-36s %5d' % (
                names[band][part], 100 * value, area(x, y), sum(cell[0] > 0.9 for cell in cells)))

    # AGAINST THE ROUTER
    for path, records in reports:
        lines.append('')
        lines.append('Against %s:' % path)
        lines.append('  dir  gcell (um)                            router use/cap        model use/cap')
        for horizontal, capacity, used, box in records:
            x = grid.column(round((box[0] + box[2]) / 2 * units))
            y = grid.row(round((box[1] + box[3]) / 2 * units))
            capacity_map, demand_map, _ = maps[horizontal]
            lines.append('  %s    %-36s %3d/%-3d %4.0f%%     %3d/%-3d %4.0f%%' % (
                'H' if horizontal else 'V', area(x, y), used, capacity, 100.0 * used / capacity,
                demand_map[y][x], capacity_map[y][x], 100 * ratio(demand_map[y][x], capacity_map[y][x])))
    return lines, ratios


def main():
    parser = argparse.ArgumentParser(
        description='Draw the global-routing congestion of a layout from the route guides of its global route.')
    parser.add_argument('guides', help='route guides written at global routing')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the same placement')
    parser.add_argument('--lef', action='append', required=True, help='tech LEF and macro LEFs')
    parser.add_argument('--settings', action='append', default=[],
                        help='Tcl file with the routing layers and layer adjustments given to the router')
    parser.add_argument('--region', nargs=6, action='append', default=[],
                        metavar=('LAYER', 'ADJUSTMENT', 'X0', 'Y0', 'X1', 'Y1'),
                        help='region adjustment given to the router, box in um, in the order given')
    parser.add_argument('--report', action='append', default=[], help='router congestion report to compare with')
    parser.add_argument('--log', help='global route log with the per-layer resource tables')
    parser.add_argument('--title', default='Global-route congestion, estimate from the route guides')
    parser.add_argument('-o', '--output', required=True, help='PNG to write')
    args = parser.parse_args()
    started = time.time()

    try:
        layers, vias, macros = read_lefs(args.lef)
        nets = read_guides(args.guides, layers)
        design = read_def(args.def_path, layers, vias, macros)
        adjustments, signal = read_settings(args.settings, layers)
        signal = signal or sorted(layers, key=lambda name: layers[name].level)
        regions = []
        for name, adjustment, *box in args.region:
            if name not in layers:
                raise InputError('--region: layer %s is not a routing layer of the tech LEF' % name)
            regions.append((name, float(adjustment), tuple(float(value) for value in box)))
        reports = [(path, read_congestion_report(path)) for path in args.report]
        log_tables = read_route_log(args.log) if args.log else ({}, {})
        grid = infer_grid(nets, design.die)
        models = build_capacity(design, layers, grid, signal, adjustments, regions)
    except InputError as error:
        sys.exit('congestion_map.py: %s' % error)

    usage, wrong_way = build_demand(nets, design, layers, grid, models)
    maps = gcell_maps(grid, models, usage)
    lines, ratios = summarize(grid, maps, models, usage, layers, reports, log_tables, design.units)
    lines[1:1] = ['Macros from the LEFs: %d. Signal layers %s, adjusted by %s, with %d region adjustments' % (
        len(design.macros), ' '.join(signal),
        ' '.join('%.2f' % adjustments.get(name, 0.0) for name in signal), len(regions))]
    if wrong_way:
        lines.append('')
        lines.append('Guide boxes across the direction of their layer, counted along it: %d' % wrong_way)

    (h_capacity, h_demand, _), (v_capacity, v_demand, _) = maps[True], maps[False]
    overflow = [[h_demand[y][x] > h_capacity[y][x] or v_demand[y][x] > v_capacity[y][x]
                 for x in range(grid.nx)] for y in range(grid.ny)]
    no_tracks = [[h_capacity[y][x] == 0 and v_capacity[y][x] == 0 for x in range(grid.nx)] for y in range(grid.ny)]
    shown = [[min(value, 1.0) for value in row] for row in ratios]
    labels = [(instance.name.split('.')[-2] if '.' in instance.name else instance.name, instance.box)
              for instance in design.macros]
    note = 'guide demand / modelled track capacity per gcell edge, higher of horizontal and vertical; %s' % (
        os.path.basename(args.guides))
    draw(args.output, grid, shown, overflow, no_tracks, labels, args.title, note, design.units)
    lines.append('')
    lines.append('Wrote %s in %.1f s' % (args.output, time.time() - started))
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
