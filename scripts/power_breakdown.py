#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_area  # noqa: E402

GROUPS = ('clock', 'sequential', 'combinational', 'macro')
SHORT = {'clock': 'clock', 'sequential': 'seq', 'combinational': 'comb', 'macro': 'macro'}
FIGURES = {group: group + '_power_mw' for group in GROUPS}
TOLERANCE_MW = 0.001
CLOCK_PORTS = ('clk', 'pclk')

# Register banks that the power plan of Rev E names, by instance pattern ('[' is literal, so that
# [*] stands for any index). A bank's row sums its registers and its own clock gates.
MEANS = [
    ('carrier table', ['u_config_regs.carrier[*].entry[*]*', 'u_config_regs.*carrier*gate*']),
    ('profiles', ['u_config_regs.profile[*].*', 'u_config_regs.*staged*gate*', 'u_config_regs.*active*gate*']),
    ('counters and STALL_MAX', ['u_config_regs.block_count*', 'u_config_regs.overrun_count*',
                                'u_config_regs.stall_max*', 'u_config_regs.*block_count*gate*',
                                'u_config_regs.*overrun*gate*', 'u_config_regs.*stall_max*gate*']),
    ('formatter FIFO storage', ['u_output_formatter.u_fifo.store*', 'u_output_formatter.u_fifo.*entry*gate*']),
    ('crossbar side stages', ['u_bin_crossbar.side_addr*', 'u_bin_crossbar.side_mem*',
                              'u_bin_crossbar.mask_offset*', 'u_bin_crossbar.mask_negate*',
                              'u_bin_crossbar.mask_w*', 'u_bin_crossbar.mask_h*', 'u_bin_crossbar.*side*gate*']),
    ('scheduler table state', ['u_carrier_scheduler.snap_*', 'u_carrier_scheduler.ctx_*',
                               'u_carrier_scheduler.lane_req_pair*', 'u_carrier_scheduler.lane_req_negate*',
                               'u_carrier_scheduler.lane_on*', 'u_carrier_scheduler.lane_index*',
                               'u_carrier_scheduler.lane_req_bin*', 'u_carrier_scheduler.lane_req_offset*',
                               'u_carrier_scheduler.*grant*gate*', 'u_carrier_scheduler.*request*gate*']),
    ('stage 3 delay line', ['u_fwd_fft.u_stage3.g_shift.*', 'u_fwd_fft.u_stage3.g_addressed.*']),
    ('stage 4 delay line', ['u_fwd_fft.u_stage4.g_shift.*', 'u_fwd_fft.u_stage4.g_addressed.*']),
    ('stages 5 to 8 delay lines', ['u_fwd_fft.u_stage%d.g_%s.*' % (stage, kind) for stage in (5, 6, 7, 8)
                                   for kind in ('shift', 'single', 'addressed')]),
]


class InputError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace('[', '[[]')) for pattern in patterns)


def bank_of(name):
    name = unit_area.plain(name).split('$')[0]
    return re.sub(r'\[\d+\]', '[*]', name)


def read_run(folder, lefs):
    table = os.path.join(folder, 'power', 'instances.tsv')
    report = os.path.join(folder, 'report.json')
    layout = os.path.join(folder, 'layout', 'final.def')
    for path in (table, report, layout):
        if not os.path.isfile(path):
            raise InputError('%s: no %s' % (folder, os.path.relpath(path, folder)))
    record = json.load(open(report))
    figures = record.get('figures', {})
    missing = [key for key in ['power_mw'] + list(FIGURES.values()) if key not in figures]
    if missing:
        raise InputError('%s: report.json has no figure %s' % (folder, missing[0]))

    # instance power
    power = {}
    cells = {}
    with open(table) as handle:
        rows = csv.reader(handle, delimiter='\t')
        header = next(rows, None)
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise InputError('%s: unexpected header %s' % (table, header))
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError('%s:%d: %d fields' % (table, number, len(row)))
            try:
                power[row[0]] = float(row[5])
            except ValueError:
                raise InputError('%s:%d: total "%s" is not a number' % (table, number, row[5]))
            cells[row[0]] = row[1]
    if not power:
        raise InputError('%s: no instances' % table)

    # units by fan-out cone, and the clock network from the clock ports
    masters, _ = unit_area.read_lefs(lefs)
    design = unit_area.read_def(layout, masters)
    kinds, units, _, _, _ = unit_area.attribute(design, masters)
    names = [unit_area.plain(name) for name in design.names]
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for index, pin, net in design.connections:
        direction = masters[design.masters[index]].direction(pin)
        if direction == 'OUTPUT':
            drives[index].append(net)
        elif direction == 'INPUT':
            loads[net].append(index)
    clock = set()
    nets = [design.net_index[port] for port in CLOCK_PORTS if port in design.net_index]
    if len(nets) != len(CLOCK_PORTS):
        raise InputError('%s: clock port nets %s not all found' % (layout, ', '.join(CLOCK_PORTS)))
    while nets:
        net = nets.pop()
        for index in loads.get(net, ()):
            if index in clock or kinds[index] not in ('logic', 'gate'):
                continue
            clock.add(index)
            nets.extend(drives.get(index, ()))

    # sums
    by_unit = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    banks = collections.defaultdict(lambda: [0, 0.0])
    means = collections.defaultdict(lambda: [0, 0.0])
    groups = dict.fromkeys(GROUPS, 0.0)
    seen = 0
    for index, name in enumerate(names):
        if kinds[index] == 'filler':
            continue
        if name not in power:
            raise InputError('%s: %s is not in the instance table' % (folder, name))
        seen += 1
        value = power[name] * 1e3
        if kinds[index] == 'macro':
            group = 'macro'
        elif index in clock:
            group = 'clock'
        elif kinds[index] in ('register', 'gate'):
            group = 'sequential'
        else:
            group = 'combinational'
        groups[group] += value
        by_unit[units[index]][group] += value
        if kinds[index] in ('register', 'gate'):
            bank = banks[bank_of(name)]
            bank[0] += kinds[index] == 'register'
            bank[1] += value
            for label, patterns in MEANS:
                if matches(name, patterns):
                    means[label][0] += kinds[index] == 'register'
                    means[label][1] += value
                    break
    rest = sum(value for name, value in power.items() if cells[name].startswith('sg13g2_fill')) * 1e3
    if abs(rest) > TOLERANCE_MW:
        raise InputError('%s: filler cells draw %.4f mW' % (folder, rest))

    total = sum(groups.values())
    checks = [('total', figures['power_mw'], total)]
    checks += [(group, figures[FIGURES[group]], groups[group]) for group in GROUPS]
    for label, signed, summed in checks:
        if abs(signed - summed) > TOLERANCE_MW:
            raise InputError('%s: %s sums to %.4f mW, the sign-off reports %.4f mW'
                             % (folder, label, summed, signed))
    return dict(name=record.get('name'), verdict=record.get('verdict'), total=total, figures=figures,
                groups=groups, units=dict(by_unit), banks=dict(banks), means=dict(means), instances=seen,
                period=figures.get('period_ns'))


def table_text(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for number, row in enumerate([headers] + rows):
        cells = [str(cell).ljust(widths[column]) if column == 0 else str(cell).rjust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append('  '.join(cells).rstrip())
        if number == 0:
            lines.append('  '.join('-' * width for width in widths))
    return '\n'.join(lines) + '\n'


def mw(value):
    return '%.3f' % value


def report(runs, bank_rows):
    labels = [label for label, _ in runs]
    data = [run for _, run in runs]
    text = ['Generated by scripts/power_breakdown.py from the instance tables of the sign-off power runs:\n\n']
    for label, run in runs:
        text.append('- %s: %s, SIGNOFF %s, %d instances less fillers\n' % (label, run['name'], run['verdict'],
                                                                          run['instances']))

    text.append('\nWorkload power by group (mW), summed from each instance of the sign-off power run\n\n')
    change = ['%s less %s' % (labels[-1], labels[-2])] if len(data) > 1 else []

    def difference(values):
        return [mw(values[-1] - values[-2])] if len(values) > 1 else []

    rows = []
    for group in GROUPS:
        values = [run['groups'][group] for run in data]
        rows.append([group] + [mw(value) for value in values] + difference(values))
    values = [run['total'] for run in data]
    rows.append(['total'] + [mw(value) for value in values] + difference(values))
    rows.append(['sign-off power_mw'] + [mw(run['figures']['power_mw']) for run in data] + [''] * len(change))
    rows.append(['energy per cycle (pJ)'] + ['%.1f' % (run['total'] * float(run['period'])) if run['period'] else '-'
                                             for run in data] + [''] * len(change))
    text.append(table_text(['group'] + labels + change, rows))

    text.append('\nBy unit (mW; clock buffers and logic follow the registers their fan-out reaches)\n\n')
    units = sorted({unit for run in data for unit in run['units']},
                   key=lambda unit: -sum(sum(run['units'].get(unit, {}).values()) for run in data))
    headers = ['unit'] + ['%s %s' % (label, SHORT[group]) for label in labels for group in GROUPS] + \
        ['%s total' % label for label in labels]
    rows = []
    for unit in units:
        row = [unit]
        for run in data:
            entry = run['units'].get(unit, dict.fromkeys(GROUPS, 0.0))
            row += [mw(entry[group]) for group in GROUPS]
        row += [mw(sum(run['units'].get(unit, {}).values())) for run in data]
        rows.append(row)
    text.append(table_text(headers, rows))

    text.append('\nBanks of the Rev E power plan (registers and their own clock gates; mW)\n\n')
    rows = []
    for label, _ in MEANS:
        row = [label]
        values = []
        for run in data:
            count, value = run['means'].get(label, (0, 0.0))
            row += [count, mw(value)]
            values.append(value)
        rows.append(row + difference(values))
    text.append(table_text(['bank'] + ['%s %s' % (label, what) for label in labels
                                       for what in ('registers', 'mW')] + change, rows))

    text.append('\nRegister banks by power, the first %d of the first run (mW)\n\n' % bank_rows)
    first = data[0]['banks']
    names = sorted(first, key=lambda name: -first[name][1])[:bank_rows]
    rows = []
    for name in names:
        row = [name]
        for run in data:
            count, value = run['banks'].get(name, (0, 0.0))
            row += [count, mw(value)]
        rows.append(row)
    text.append(table_text(['bank'] + ['%s %s' % (label, what) for label in labels
                                       for what in ('registers', 'mW')], rows))
    return ''.join(text)


def main():
    parser = argparse.ArgumentParser(description='Workload power of a sign-off run by group, unit and bank.')
    parser.add_argument('--lef', action='append', required=True, help='LEF with cell and macro pins (repeat)')
    parser.add_argument('--run', action='append', required=True, metavar='LABEL=FOLDER',
                        help='sign-off run folder with its power run and layout (repeat)')
    parser.add_argument('--banks', type=int, default=30, help='register banks listed')
    parser.add_argument('--out', help='text report (default: standard output)')
    parser.add_argument('--json', help='the same figures as JSON')
    args = parser.parse_args()

    runs = []
    try:
        for entry in args.run:
            if '=' not in entry:
                raise InputError('--run %s is not LABEL=FOLDER' % entry)
            label, folder = entry.split('=', 1)
            runs.append((label, read_run(folder, args.lef)))
    except (InputError, unit_area.InputError) as error:
        sys.exit('power_breakdown: %s' % error)

    text = report(runs, args.banks)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({label: run for label, run in runs}, handle, indent=1)
            handle.write('\n')


if __name__ == '__main__':
    main()
