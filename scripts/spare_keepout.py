#!/usr/bin/env python3
"""Stretches of standard-cell rows under existing signal wiring, from a routed DEF.

usage: spare_keepout.py ROUTED.def OUT.txt [--margin UM]

A spare cell whose pins sit under a signal net's Metal2 wire or a Via1 or Via2 cut would
make the router move that net, so the spare insertion keeps its cells off these
stretches. Each line of OUT.txt is a row's y and the x interval kept out, in database units.
"""

import argparse
import re

LAYERS = ('Metal2',)
VIAS = re.compile(r'^Via[12]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('out')
    parser.add_argument('--margin', type=float, default=0.5)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    margin = round(args.margin * units)
    rows = sorted({int(y) for y in re.findall(r'^ROW \S+ \S+ -?\d+ (-?\d+)', text, re.M)})

    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    boxes = []
    for statement in text[start:end].split(';')[1:]:
        for path in re.split(r'\b(?:ROUTED|NEW)\b', statement)[1:]:
            words = path.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', path)
            via = re.search(r'\)\s+(Via\S*)', path)
            x = y = None
            coords = []
            for px, py in points:
                x = x if px == '*' else int(px)
                y = y if py == '*' else int(py)
                coords.append((x, y))
            if layer in LAYERS and len(coords) >= 2:
                (x0, y0), (x1, y1) = coords[0], coords[1]
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if via and VIAS.match(via.group(1)) and coords:
                x0, y0 = coords[-1]
                boxes.append((x0, y0, x0, y0))

    row_height = rows[1] - rows[0]
    with open(args.out, 'w') as out:
        for x0, y0, x1, y1 in boxes:
            for row_y in rows:
                if y1 + margin > row_y and y0 - margin < row_y + row_height:
                    out.write(f'{row_y} {x0 - margin} {x1 + margin}\n')


if __name__ == '__main__':
    main()
