#!/usr/bin/env python3
"""Spare cells for the gates of a metal-only change.

usage: spare_map.py MAPPED.v CONES.map LAYOUT.def SPARES.rpt OUT_DIR

MAPPED.v holds the cones of eco_netlist.py --cones after synthesis with the spare types
alone. Each gate takes the nearest free spare of its type, in the order of its cone from the
register back, and each cut input the nearest of the layout nets that carry its function and have room under
the fanout limit. Where none has room, a spare buffer beside the new loads drives them, fed
from a net with room or, failing that, with one existing load moved onto it.
OUT_DIR gets patch.tcl for flow/metal_eco.tcl and spares.txt, the record of the spares used
and of those left in each region.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist  # noqa: E402

OUTPUTS = {'X', 'Y', 'L_HI', 'L_LO'}
DRIVING_PINS = OUTPUTS | {'Q', 'Q_N'}
FANOUT_LIMIT = 8  # the Liberty limit


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    places = {}
    for statement in text[start:end].split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement, re.S)
        if match:
            name, master, x, y = match.groups()
            places[name.replace('\\', '')] = (master, int(x) / units, int(y) / units)
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    pins = {}
    for statement in text[start:end].split(';')[1:]:
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        head = statement.split('+')[0]
        name = head.split()[1].replace('\\', '')
        pins[name] = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    return places, pins


def main():
    mapped_path, map_path, def_path, spares_report, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    places, net_pins = read_def(def_path)
    cones = Netlist(mapped_path)

    cuts = {}
    outputs = {}
    for line in open(map_path):
        if line.startswith('#'):
            continue
        words = line.split()
        if words[0] == 'cut':
            cuts[words[1]] = words[2:]
        elif words[0] == 'out':
            outputs[words[1]] = (words[2], words[3], words[4])

    # Groups and their regions, as the spare insertion recorded them.
    regions = {}
    for line in open(spares_report):
        match = re.match(r'(spare_\d+_\d+_\d+) (\S+) ', line)
        if match:
            regions[match.group(1)] = match.group(2)
    connected = set()
    for net, items in net_pins.items():
        if not net.startswith('spare_'):
            for inst, pin in items:
                connected.add(inst)
    free = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        group = re.match(r'(spare_\d+_\d+_\d+)_', name)
        if group and not master.startswith(('sg13g2_tie', 'sg13g2_antenna')) and name not in connected:
            free[master].append((name, x, y, group.group(1)))
    total_free = collections.Counter(regions[item[3]] for items in free.values() for item in items)

    def net_place(net):
        points = [places[inst][1:] for inst, _ in net_pins.get(net, []) if inst in places]
        return points

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # The gate that drives each net of the cones, and the loads of each net.
    drivers = {}
    for instance, pins in cones.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                drivers[nets[0]] = instance

    lines = []
    record = []
    chosen = {}
    new_nets = {}
    used = []

    def take(instance, near):
        if instance in chosen:
            return
        master = cones.cells[instance]
        if master.startswith('sg13g2_tie'):
            raise SystemExit(f'spare_map: the cones need a constant ({instance}); a group tie net serves it')
        candidates = free.get(master, [])
        if not candidates:
            # No spare of this type is left: only an all-layer change could add one.
            name = f'eco12_added_{len(chosen)}'
            chosen[instance] = (name, near)
            lines.append(f'add_cell {name} {master}')
            record.append(f'missing   {master} for {instance}: no free spare of its type')
        else:
            best = min(candidates, key=lambda item: distance(near, item[1:3]))
            candidates.remove(best)
            chosen[instance] = (best[0], best[1:3])
            used.append((best, master, instance, distance(near, best[1:3])))
        spare, place = chosen[instance]
        command = 'spare_pin' if spare.startswith('spare_') else 'added_pin'
        for pin, nets in cones.instances[instance].items():
            if pin in OUTPUTS:
                new_nets[nets[0]] = f'eco12_net_{len(new_nets) + 1}'
                lines.append(f'eco_net {new_nets[nets[0]]}')
                lines.append(f'{command} {spare} {pin} {new_nets[nets[0]]}')
        for pin, nets in cones.instances[instance].items():
            if pin in OUTPUTS:
                continue
            net = nets[0]
            if net.startswith("1'b"):
                group = re.match(r'(spare_\d+_\d+_\d+)_', spare)
                if not group:
                    raise SystemExit(f'spare_map: constant input on {spare}')
                level = 'hi' if net == "1'b1" else 'lo'
                lines.append(f'spare_pin {spare} {pin} {group.group(1)}_tie_{level}')
                continue
            if net in drivers:
                take(drivers[net], place)
                lines.append(f'{command} {spare} {pin} {{{new_nets[net]}}}')
            elif net in cuts:
                requests[net].append((command, spare, pin, place))
            else:
                raise SystemExit(f'spare_map: net {net} of the cones is neither a gate output nor a cut')

    requests = collections.defaultdict(list)
    loads = collections.Counter()
    for net, items in net_pins.items():
        loads[net] = sum(1 for inst, pin in items if inst != 'PIN' and pin not in DRIVING_PINS
                         and not pin.startswith(('A_DOUT', 'B_DOUT')))
    pin_net = {(inst, pin): net for net, items in net_pins.items() for inst, pin in items}
    for output, (register, pin, rtl_name) in outputs.items():
        loads[pin_net[(register.replace('\\', ''), pin)]] -= 1
        register_place = places[register.replace('\\', '')][1:]
        if output in drivers:
            take(drivers[output], register_place)
            lines.append(f'register_pin {{{register}}} {pin} {{{new_nets[output]}}}')
            record.append(f'register  {rtl_name} {pin} <- {new_nets[output]}')
        else:
            requests[output].append(('register_pin', register, pin, register_place))
            record.append(f'register  {rtl_name} {pin} <- cut {output}')

    # CUT NETS AND THE FANOUT LIMIT

    def reach(net, place):
        return min((distance(place, point) for point in net_place(net)), default=1e9)

    buffers = 0
    for cut, items in requests.items():
        names = [name for name in cuts.get(cut, []) if name in net_pins]
        if not names:
            raise SystemExit(f'spare_map: no layout net for {cut}')
        # Where the nets lack room for all, one place is kept for each buffer's input.
        room = sum(max(0, FANOUT_LIMIT - loads[name]) for name in names)
        kept = 0 if len(items) <= room else min(room, -(-(len(items) - room) // (FANOUT_LIMIT - 2)))
        direct = room - kept
        left_over = []
        for command, inst, pin, place in sorted(items, key=lambda item: min(reach(name, item[3]) for name in names)):
            roomy = [name for name in names if loads[name] < FANOUT_LIMIT]
            if not roomy or direct == 0:
                left_over.append((command, inst, pin, place))
                continue
            best = min(roomy, key=lambda name: reach(name, place))
            loads[best] += 1
            direct -= 1
            lines.append(f'{command} {{{inst}}} {pin} {{{best}}}')
            record.append(f'cut       {cut} -> {best} for {inst}/{pin} ({loads[best]} loads)')
        while left_over:
            group, left_over = left_over[:FANOUT_LIMIT - 1], left_over[FANOUT_LIMIT - 1:]
            middle = (sum(item[3][0] for item in group) / len(group), sum(item[3][1] for item in group) / len(group))
            spares = free.get('sg13g2_buf_4', [])
            if not spares:
                raise SystemExit(f'spare_map: {cut} needs a spare buffer and none is left')
            buffer = min(spares, key=lambda item: distance(middle, item[1:3]))
            spares.remove(buffer)
            used.append((buffer, 'sg13g2_buf_4', f'buffer of {cut}', distance(middle, buffer[1:3])))
            buffers += 1
            output_net = f'eco12_net_{len(new_nets) + buffers}_buffer'
            lines.append(f'eco_net {output_net}')
            lines.append(f'spare_pin {buffer[0]} X {output_net}')
            roomy = [name for name in names if loads[name] < FANOUT_LIMIT]
            if roomy:
                source = min(roomy, key=lambda name: reach(name, buffer[1:3]))
                loads[source] += 1
                record.append(f'buffer    {buffer[0]} on {source} drives {len(group)} loads of {cut}')
            else:
                # One existing load moves onto the buffer, which takes its place on the net.
                source = min(names, key=lambda name: reach(name, buffer[1:3]))
                moved = min((item for item in net_pins[source] if item[0] in places and item[1] not in DRIVING_PINS
                             and not item[0].startswith('spare_')),
                            key=lambda item: distance(buffer[1:3], places[item[0]][1:]))
                lines.append(f'load_pin {{{moved[0]}}} {moved[1]} {{{output_net}}}')
                record.append(f'buffer    {buffer[0]} on {source} drives {len(group)} loads of {cut} and '
                              f'the moved load {moved[0]}/{moved[1]}')
            lines.append(f'spare_pin {buffer[0]} A {{{source}}}')
            for command, inst, pin, place in group:
                lines.append(f'{command} {{{inst}}} {pin} {{{output_net}}}')

    left = collections.Counter(regions[item[3]] for items in free.values() for item in items)
    with open(os.path.join(out_dir, 'patch.tcl'), 'w') as out:
        out.write('# Generated by scripts/spare_map.py from\n')
        out.write(f'#   {os.path.abspath(mapped_path)}\n#   {os.path.abspath(def_path)}\n')
        out.write('\n'.join(lines) + '\n')
    with open(os.path.join(out_dir, 'spares.txt'), 'w') as out:
        out.write('# Generated by scripts/spare_map.py\n')
        out.write(f'gates                 {len(cones.instances)}\n')
        out.write(f'spares used           {len(used)}\n')
        out.write(f'gates without spare   {sum(1 for name, _ in chosen.values() if not name.startswith("spare_"))}\n')
        out.write(f'new nets              {len(new_nets) + buffers}\n')
        out.write(f'spare buffers         {buffers}\n')
        kinds = collections.Counter(master for _, master, _, _ in used)
        out.write(f'types used            {", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))}\n\n')
        for (name, x, y, group), master, instance, reach in used:
            out.write(f'used      {group} {master} {name} ({x:.2f}, {y:.2f}) {regions[group]} '
                      f'{reach:.1f} um from its target\n')
        out.write('\n'.join(record) + '\n\n')
        for region in sorted(total_free):
            out.write(f'left      {region} {left[region]} of {total_free[region]} spares\n')
    print(open(os.path.join(out_dir, 'spares.txt')).read().split('\n\n')[0])


if __name__ == '__main__':
    main()
