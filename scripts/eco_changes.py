#!/usr/bin/env python3
"""Change list of an ECO: cells and nets of a layout against its start, from both DEFs.

usage: eco_changes.py START.def FINAL.def OUT_PREFIX [--label TEXT]

Writes OUT_PREFIX_changes.txt (each cell added, resized, moved or removed, with old and new
master and place; each net whose connections or wires changed, clock nets marked) and
OUT_PREFIX_touched.txt (the counts). Standard cells are counted without fillers and
decaps, and a cell resized and moved counts twice, as in the frozen check.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r'^sg13g2_(fill|decap)_')
MACRO = re.compile(r'^RM_IHPSG13_')


def sections(path):
    """Components as name -> (master, x, y, orient), nets as name -> (text, is_clock), in um."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    components = {}
    for statement in text[start:end].split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?',
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            place = (int(x) / units, int(y) / units) if x is not None else None
            components[name] = (master, place, orient)
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    nets = {}
    for statement in text[start:end].split(';')[1:]:
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        name = statement.split()[1]
        nets[name] = (' '.join(statement.split()), '+ USE CLOCK' in statement)
    return components, nets, units


def wire_length(text, units):
    """Routed length of a net's DEF statement, in um: the sum over its paths of the steps
    between consecutive points, vias and patches left out."""
    total = 0
    for path in re.split(r'\b(?:ROUTED|NEW|FIXED|COVER)\b', text)[1:]:
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', path)
        x = y = None
        for px, py in points:
            nx = x if px == '*' else int(px)
            ny = y if py == '*' else int(py)
            if x is not None and nx is not None and ny is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / units


def layers(text):
    """Routing layers of a net's DEF statement."""
    return sorted({match for match in re.findall(r'\b(?:ROUTED|NEW|FIXED)\s+(\S+)', text)})


def plain(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('prefix')
    parser.add_argument('--label', default='layout against its start')
    arguments = parser.parse_args()

    old_cells, old_nets, _ = sections(arguments.start)
    new_cells, new_nets, units = sections(arguments.final)

    def standard(cells):
        return {name: state for name, state in cells.items()
                if not PHYSICAL.match(state[0]) and not MACRO.match(state[0])}

    old_standard = standard(old_cells)
    new_standard = standard(new_cells)
    counts = dict(added=0, resized=0, moved=0, removed=0)
    lines = []

    def place(state):
        return '- -' if state is None or state[1] is None else f'{state[1][0]:.3f} {state[1][1]:.3f}'

    for name in sorted(new_standard):
        state = new_standard[name]
        if name not in old_standard:
            counts['added'] += 1
            lines.append((f'added', name, '-', state[0], '- -', place(state)))
            continue
        old = old_standard[name]
        change = []
        if old[0] != state[0]:
            change.append('resized')
        if old[1] != state[1] or old[2] != state[2]:
            change.append('moved')
        for kind in change:
            counts[kind] += 1
        if change:
            lines.append(('+'.join(change), name, old[0], state[0], place(old), place(state)))
    for name in sorted(old_standard):
        if name not in new_standard:
            counts['removed'] += 1
            old = old_standard[name]
            lines.append(('removed', name, old[0], '-', place(old), '- -'))

    fill_changed = sum(1 for name, state in new_cells.items() if PHYSICAL.match(state[0])
                       and old_cells.get(name) != state) + \
        sum(1 for name, state in old_cells.items() if PHYSICAL.match(state[0]) and name not in new_cells)
    rerouted = sorted(name for name in new_nets if name not in old_nets or old_nets[name][0] != new_nets[name][0])
    dropped = sorted(name for name in old_nets if name not in new_nets)
    clock_nets = [name for name in rerouted if new_nets[name][1]]
    added_nets = [name for name in rerouted if name not in old_nets]
    new_wire = sum(wire_length(new_nets[name][0], units) for name in added_nets)
    longest = max(added_nets, key=lambda name: wire_length(new_nets[name][0], units), default=None)
    touched = sum(counts.values())
    standard_cells = len(old_standard)

    with open(arguments.prefix + '_changes.txt', 'w') as out:
        out.write(f'# Change list, {arguments.label}: change, cell, old master, new master, old x y, new x y (um)\n')
        out.write('# Generated by scripts/eco_changes.py from the two DEF files\n')
        for entry in lines:
            out.write('%-14s %-48s %-22s %-22s %s  %s\n' % (entry[0], plain(entry[1]), *entry[2:]))
        out.write(f'\n# Nets with new connections or wires: {len(rerouted)}, of which clock nets: {len(clock_nets)}\n')
        for name in rerouted:
            kind = 'clock' if new_nets[name][1] else ('new' if name not in old_nets else 'signal')
            out.write(f'net {kind:7s} {plain(name):40s} {" ".join(layers(new_nets[name][0]))}\n')
        out.write(f'\n# Nets removed: {len(dropped)}\n')
        for name in dropped:
            out.write(f'net removed {plain(name)}\n')
    with open(arguments.prefix + '_touched.txt', 'w') as out:
        out.write(f'standard_cells {standard_cells}\n')
        for kind, count in counts.items():
            out.write(f'cells_{kind} {count}\n')
        out.write(f'touched {touched}\n')
        out.write(f'touched_pct {100.0 * touched / standard_cells:.3f}\n')
        out.write(f'fill_cells_changed {fill_changed}\n')
        out.write(f'nets_rerouted {len(rerouted)}\n')
        out.write(f'existing_nets_rerouted {len(rerouted) - len(added_nets)}\n')
        out.write(f'clock_nets_rerouted {len(clock_nets)}\n')
        out.write(f'new_nets {len(added_nets)}\n')
        out.write(f'new_net_wire_um {new_wire:.1f}\n')
        if longest is not None:
            out.write(f'longest_new_net {plain(longest)} {wire_length(new_nets[longest][0], units):.1f}\n')
    print(f'{arguments.label}: {touched} of {standard_cells} standard cells touched '
          f'({100.0 * touched / standard_cells:.3f}%): {counts}; {len(rerouted)} nets rerouted, '
          f'{len(clock_nets)} of them clock nets ({", ".join(plain(name) for name in clock_nets)})')


if __name__ == '__main__':
    main()
