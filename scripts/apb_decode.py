#!/usr/bin/env python3
import re
import sys

# usage: scripts/apb_decode.py BRIDGE_FILE OUT_SVH

WIRE = re.compile(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+?);')
CONDITION = re.compile(r'\bif\s*\((.*)\)\s*begin')
TOKEN = re.compile(r"\s*(\|\||&&|[~!&|()]|1'b[01]|\w+(?:\[\d+\])?)")


def fail(text):
    print(f"apb_reset: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            return None
        found.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return found


# Verilog precedence, lowest first: ||, &&, |, &
LEVELS = ['||', '&&', '|', '&']


def parse(items, level=0):
    if level == len(LEVELS):
        item = items.pop(0)
        if item in ('~', '!'):
            return ('not', parse(items, level))
        if item == '(':
            inner = parse(items)
            if not items or items.pop(0) != ')':
                raise ValueError('unbalanced parenthesis')
            return inner
        if item in ('&', '&&', '|', '||', ')'):
            raise ValueError(f'unexpected {item}')
        return ('net', item)
    node = parse(items, level + 1)
    while items and items[0] == LEVELS[level]:
        items.pop(0)
        node = ('and' if '&' in LEVELS[level] else 'or', node, parse(items, level + 1))
    return node


def expression(text):
    items = tokens(text)
    if not items:
        return None
    try:
        node = parse(items)
    except (ValueError, IndexError):
        return None
    return node if not items else None


def main():
    if len(sys.argv) != 3:
        fail('usage: apb_decode.py BRIDGE_FILE OUT_SVH')
    bridge, out = sys.argv[1], sys.argv[2]
    lines = open(bridge).read().splitlines()

    wires = {}
    for line in lines:
        match = WIRE.match(line)
        if match:
            node = expression(match.group(2))
            if node:
                wires[match.group(1)] = node

    # load conditions of the request and the held words, as the bridge writes them
    set_text = clear_text = held_text = None
    condition = None
    for line in lines:
        match = CONDITION.search(line)
        if match:
            condition = match.group(1).strip()
        if re.search(r"\brequest\s*<=\s*1'b1\s*;", line) and set_text is None:
            set_text = condition
        if re.search(r"\brequest\s*<=\s*1'b0\s*;", line) and condition and not condition.startswith('!'):
            clear_text = clear_text or condition
        if re.search(r'\bheld_addr\s*<=', line) and held_text is None:
            held_text = condition
    conditions = {'request_set': set_text, 'request_clear': clear_text, 'held_load': held_text}
    trees = {}
    for name, text in conditions.items():
        if not text or not expression(text):
            fail(f"cannot read the {name.replace('_', ' ')} condition of {bridge}")
        trees[name] = expression(text)

    # nets in the order they are met, wires after the nets they are built from
    nets = []
    used_wires = []

    def visit(node):
        if node[0] == 'net':
            name = node[1]
            if name in wires:
                if name not in used_wires:
                    visit(wires[name])
                    used_wires.append(name)
            if name not in nets:
                nets.append(name)
        else:
            for child in node[1:]:
                visit(child)

    for tree in trees.values():
        visit(tree)
    if 'request' not in nets:
        nets.append('request')

    # Each decode wire gets a span function from its own expression, so that split loads are
    # derived from the bridge as written. A wire whose expression cannot be read counts as a
    # plain net, judged by its own value.
    def span_code(node):
        if node[0] == 'net':
            name = node[1]
            if name in wires:
                return f'decode_{name}()'
            if name in ("1'b0", "1'b1"):
                return f'span({name}, {name})'
            return f'net_span({nets.index(name)})'
        if node[0] == 'not':
            return f'span_not({span_code(node[1])})'
        return f'span_{node[0]}({span_code(node[1])}, {span_code(node[2])})'

    def net_code(node):
        if node[0] == 'net':
            return node[1] if node[1].startswith("1'b") else f'dut.{node[1]}'
        if node[0] == 'not':
            return f'~{net_code(node[1])}'
        operator = {'and': '&', 'or': '|'}[node[0]]
        return f'({net_code(node[1])} {operator} {net_code(node[2])})'

    constants = [name for name in nets if name.startswith("1'b")]
    nets = [name for name in nets if name not in constants]
    text = []
    text.append(f'    localparam int DECODE_NETS = {len(nets)};')
    text.append(f"    localparam int REQUEST_NET = {nets.index('request')};")
    text.append('    wire [DECODE_NETS-1:0] decode_nets = {' + ', '.join(f'dut.{name}' for name in reversed(nets)) + '};')
    text.append('    string decode_names [DECODE_NETS] = \'{' + ', '.join(f'"{name}"' for name in nets) + '};')
    for name, tree in trees.items():
        text.append(f'    wire   {name} = {net_code(tree)};')
        text.append(f'    string {name}_text = "{conditions[name]}";')
    text.append('')
    for name in used_wires:
        text.append(f'    function automatic span_t decode_{name}();')
        text.append(f'        return span_union({span_code(wires[name])}, net_span({nets.index(name)}));')
        text.append('    endfunction')
        text.append('')
    for name, tree in trees.items():
        text.append(f'    function automatic span_t {name}_span();')
        text.append(f'        return {span_code(tree)};')
        text.append('    endfunction')
        text.append('')
    with open(out, 'w') as handle:
        handle.write('\n'.join(text))
    print(f'apb_reset: the request rises on {set_text} and falls on {clear_text}, the held words load on {held_text}')


main()
