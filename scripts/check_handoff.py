#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DESIGN = "channelizer"
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
CLOCKS = {"clk", "pclk"}
PROBE_OUTPUT = "m_valid"

# scan_mode is held by case analysis in every mode, and paddr[1:0] are not read, since
# APB accesses are word aligned. These inputs have no arcs in the timing views.
UNTIMED = {"scan_mode", "paddr[0]", "paddr[1]"}

EDGES = [
    ("west", re.compile(r"s_valid$|s_data_[iq]\[")),
    ("east", re.compile(r"m_")),
    ("south", re.compile(r"clk$|rst_n$|scan_")),
    ("north", re.compile(r"p")),
]
EDGE_COUNTS = {"west": 25, "east": 32, "north": 83, "south": 20}


def expected_edge(name):
    for edge, pattern in EDGES:
        if pattern.match(name):
            return edge
    return None


# ABSTRACT

def read_lef(path):
    text = path.read_text()
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, *map(float, line.split()[1:5])))
        pins[name] = (use, shapes)
    return width, height, pins


def pin_edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = [("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0), ("north", y1 >= height)]
    touching = [side for side, hit in sides if hit]
    return touching[0] if len(touching) == 1 else None


def check_lef(path, faults):
    width, height, pins = read_lef(path)
    signals = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    counts = dict.fromkeys(EDGE_COUNTS, 0)
    for name, shapes in sorted(signals.items()):
        layers = {shape[0] for shape in shapes}
        if not layers <= SIGNAL_LAYERS:
            faults.append(f"LEF pin {name} on {sorted(layers)}")
        edges = {pin_edge(shape, width, height) for shape in shapes}
        edge = edges.pop() if len(edges) == 1 else None
        if edge is None or edge != expected_edge(name):
            faults.append(f"LEF pin {name} on edge {edge}, expected {expected_edge(name)}")
        else:
            counts[edge] += 1
    print(f"abstract: {width} x {height} um, {len(signals)} signal pins, "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    if len(signals) != sum(EDGE_COUNTS.values()) or counts != EDGE_COUNTS:
        faults.append(f"LEF pin counts {counts}, expected {EDGE_COUNTS}")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][0] != use:
            faults.append(f"LEF has no {use.lower()} pin {net}")
            continue
        shapes = pins[net][1]
        layers = {shape[0] for shape in shapes}
        print(f"abstract: {net} {len(shapes)} straps on {', '.join(sorted(layers))}")
        if layers != {SUPPLY_LAYER}:
            faults.append(f"LEF pin {net} on {sorted(layers)}")
    return set(signals)


# TIMING VIEWS

def read_liberty(path):
    """Pin name to its timing groups, each a dict of related_pin, timing_type, sdf_cond, cell_rise."""
    pins = {}
    current = None
    group = None
    table = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            current = pins.setdefault(match.group(1), [])
            continue
        if line.startswith("pg_pin"):
            current = None
            continue
        if current is None:
            continue
        if line.startswith("timing()"):
            group = {}
            current.append(group)
        elif group is not None:
            match = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                group[match.group(1)] = match.group(2)
            elif line.startswith("cell_rise"):
                table = "cell_rise"
            elif table and line.startswith("values("):
                group[table] = float(re.search(r'values\("([^,"]+)', line).group(1))
                table = None
    return pins


def clock_to_output(groups):
    # The group without an sdf_cond holds the late delays.
    for group in groups:
        if group.get("timing_type") == "rising_edge" and "sdf_cond" not in group:
            return group.get("cell_rise")
    return None


def check_liberty(path, ports, faults):
    pins = read_liberty(path)
    missing = ports - set(pins)
    if missing:
        faults.append(f"{path.name} lacks ports {sorted(missing)}")
    untimed = set()
    for name in ports & set(pins):
        if name in CLOCKS:
            continue
        related = {group.get("related_pin") for group in pins[name]}
        if not related & CLOCKS:
            untimed.add(name)
    if untimed - UNTIMED:
        faults.append(f"{path.name}: no arc to clk or pclk at {sorted(untimed - UNTIMED)}")
    timed = len((ports & set(pins)) - CLOCKS) - len(untimed)
    delay = clock_to_output(pins.get(PROBE_OUTPUT, []))
    print(f"{path.name}: {len(pins)} pins, {timed} with arcs to clk or pclk, "
          f"without: {' '.join(sorted(untimed)) or 'none'}; "
          f"clk to {PROBE_OUTPUT} {delay} ns")
    return delay


def main():
    views = Path(sys.argv[1])
    corners = sys.argv[2:]
    faults = []
    ports = check_lef(views / f"{DESIGN}.lef", faults)
    ports |= CLOCKS
    delays = {}
    for corner in corners:
        delays[corner] = check_liberty(views / f"{DESIGN}_{corner}.lib", ports, faults)
    slow = next(delays[corner] for corner in corners if corner.startswith("slow"))
    fast = next(delays[corner] for corner in corners if corner.startswith("fast"))
    if slow is None or fast is None or not fast < slow:
        faults.append(f"clock to {PROBE_OUTPUT} is {fast} ns at fast against {slow} ns at slow")
    for fault in faults:
        print(f"fault: {fault}")
    print("hand-off views " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
