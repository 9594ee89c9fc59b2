#!/usr/bin/env python3
"""Compare an ECO's DEF with the DEF it started from.

Counts the standard cells that were added, removed, resized or moved, and fails when
their share of the start's standard cells exceeds the limit, or when a macro, pin or the
die outline changed.
"""
import re
import sys

LIMIT_PCT = 5.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


def read(path):
    text = open(path).read()
    cells = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        place = PLACED.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    die = re.search(r"DIEAREA[^;]*;", text).group(0)
    pins = section(text, "PINS")
    return cells, die, pins


def main():
    start_cells, start_die, start_pins = read(sys.argv[1])
    final_cells, final_die, final_pins = read(sys.argv[2])
    macros = {name for name, (master, _) in start_cells.items() if master.startswith("RM_IHPSG13")}
    faults = []
    if start_die != final_die:
        faults.append("die outline changed")
    if start_pins != final_pins:
        faults.append("pins changed")
    for name in sorted(macros):
        if final_cells.get(name) != start_cells[name]:
            faults.append("macro %s changed" % name)

    fill = re.compile(r"sg13g2_(fill|decap)_")
    added = [n for n in final_cells if n not in start_cells and not fill.match(final_cells[n][0])]
    removed = [n for n in start_cells if n not in final_cells and not fill.match(start_cells[n][0])]
    resized = moved = 0
    for name, (master, place) in start_cells.items():
        if name in macros or name not in final_cells or fill.match(master):
            continue
        final_master, final_place = final_cells[name]
        if final_master != master:
            resized += 1
        elif final_place != place:
            moved += 1
    cells = sum(1 for n, (m, _) in start_cells.items() if n not in macros and not fill.match(m))
    touched = len(added) + resized + moved
    share = 100.0 * touched / cells
    print("ECO diff: %d standard cells at the start; %d added, %d removed, %d resized, %d moved"
          % (cells, len(added), len(removed), resized, moved))
    print("ECO diff: %.3f %% of the standard cells touched (limit %.1f %%)" % (share, LIMIT_PCT))
    for fault in faults:
        print("ECO diff: FAIL %s" % fault)
    if share > LIMIT_PCT:
        faults.append("share over the limit")
    if faults:
        sys.exit(1)
    print("ECO diff: passed")


if __name__ == "__main__":
    main()
