#!/usr/bin/env python3
"""Print the sign-off feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps.

The chip is taken to run VDD and VSS straps on TopMetal2 east to west, each net every
PITCH um, VSS half a pitch above VDD, starting FIRST um above the core's south edge.
The output is the [power] table of signoff/channelizer.toml.
"""
import re
import sys

PITCH = 150.0
FIRST = 50.0


def straps(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        xs = set()
        span = None
        for match in re.finditer(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            if x0 == x1:
                xs.add(x0)
                span = (min(y0, y1), max(y0, y1))
        if xs:
            found[net] = (sorted(xs), span)
    return found


def main():
    found = straps(sys.argv[1])
    if set(found) != {"VDD", "VSS"}:
        sys.exit("feed points: expected TopMetal1 straps on VDD and VSS, found %s" % sorted(found))
    print("[power]")
    for net, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
        xs, (bottom, top) = found[net]
        points = []
        y = bottom + FIRST + shift
        while y < top:
            points.extend('["TopMetal1", %.2f, %.2f]' % (x, y) for x in xs)
            y += PITCH
        print("sources.%s = [%s]" % (net, ", ".join(points)))


if __name__ == "__main__":
    main()
