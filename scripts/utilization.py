#!/usr/bin/env python3
"""Utilization of the signed-off layout by the plan's definition, next to the sign-off figure.

The plan counts standard cells over the core less the macros. The sign-off tool counts
cells and macros over the core. Both come from the figures of one sign-off report.
"""
import json
import sys

LIMITS_PCT = {
    "A": 56.0 + 6.0,   # floorplan target plus what the tree and repairs may add
    "C": 70.0,         # Rev C's routed bar, set by its die bound
}


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] not in LIMITS_PCT):
        sys.exit("usage: utilization.py REPORT_JSON [%s]" % "|".join(sorted(LIMITS_PCT)))
    limit = LIMITS_PCT[sys.argv[2] if len(sys.argv) == 3 else "A"]
    figures = json.load(open(sys.argv[1]))["figures"]
    needed = ("cell_area_um2", "macro_area_um2", "core_area_um2", "utilisation_pct")
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit("utilization: report lacks %s" % ", ".join(missing))
    cells = figures["cell_area_um2"]
    macros = figures["macro_area_um2"]
    core = figures["core_area_um2"]
    ours = 100.0 * cells / (core - macros)
    print("Utilization, cells over core less macros: %.1f %% (limit %.1f %%)" % (ours, limit))
    print("Utilization, sign-off (cells and macros over core): %.1f %%" % figures["utilisation_pct"])
    if ours > limit:
        sys.exit("utilization: %.1f %% is over %.1f %%" % (ours, limit))


if __name__ == "__main__":
    main()
