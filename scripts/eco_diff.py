#!/usr/bin/env python3
"""Compare what the sign-off's frozen check leaves out between an ECO's DEF and its start.

The frozen check holds ports, logic, clock tree, pins and outline. This script holds the
rest of what Rev B may not change: the macros' places and orientations, and the shapes of
the power grid (the special nets).
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name):
    start = text.find("\n%s " % name)
    if start < 0:
        sys.exit("ECO diff: FAIL no %s section" % name)
    return text[start:text.index("\nEND %s" % name, start)]


def read(path):
    text = open(path).read()
    macros = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        if master.startswith("RM_IHPSG13"):
            place = PLACED.search(rest)
            macros[name] = (master, place.groups() if place else None)
    grid = section(text, "SPECIALNETS")
    return macros, grid


def main():
    start_macros, start_grid = read(sys.argv[1])
    final_macros, final_grid = read(sys.argv[2])
    faults = []
    if not start_macros:
        faults.append("no macro found in the start")
    for name in sorted(set(start_macros) | set(final_macros)):
        if start_macros.get(name) != final_macros.get(name):
            faults.append("macro %s changed: %s -> %s"
                          % (name, start_macros.get(name), final_macros.get(name)))
    if start_grid != final_grid:
        faults.append("power grid shapes changed")
    print("ECO diff: %d macros and %d lines of grid compared"
          % (len(start_macros), start_grid.count("\n")))
    for fault in faults:
        print("ECO diff: FAIL %s" % fault)
    if faults:
        sys.exit(1)
    print("ECO diff: passed")


if __name__ == "__main__":
    main()
