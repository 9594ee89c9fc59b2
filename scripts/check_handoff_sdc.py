#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from handoff_sta import DESIGN, StaFault, design_script, run_sta

MODES = {"func": None, "shift": 40.0}  # clk period, None for the revision's own
APB_PERIODS = {"func": 25.0, "shift": 40.0}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Both sides time the same netlist and parasitics against the same reference pins, and
# differ by their delay calculation alone. sta takes the worst slew of all arcs into a
# cell where the layout tool keeps the path's own. Behind the reset multiplexer that
# scan_mode holds in shift mode, that moved the worst setup slack by 7 ps.
TOLERANCE_NS = 0.010

SLACK_SCRIPT = """\
puts "== check_setup"
check_setup -verbose
puts "== clocks"
foreach clock [all_clocks] {
    puts "clock [get_name $clock] [get_property $clock period]"
}
puts "== slack"
puts "setup [format %.4f [worst_slack -max]]"
puts "hold [format %.4f [worst_slack -min]]"
"""


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, *values = line.split()
        if name == "reference_pin":
            figures[f"reference_pin {values[0]}"] = values[1]
        else:
            figures[name] = float(values[0])
    for corner in CORNERS:
        for check in ("setup", "hold"):
            if f"{check}_{corner}_ns" not in figures:
                raise StaFault(f"{path} has no {check}_{corner}_ns")
    return figures


def plain_text_faults(sdc):
    faults = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|env\(", line):
            faults.append(f"{sdc.name} line {number} is not plain SDC: {line.strip()}")
    return faults


def check_mode(views, mode, period, faults):
    sdc = views / f"{DESIGN}_{mode}.sdc"
    if not sdc.is_file():
        faults.append(f"no {sdc.name}")
        return []
    faults += plain_text_faults(sdc)
    figures = read_figures(views / "checks" / f"flow_{mode}.txt")
    clocks = {"clk": MODES[mode] or period, "pclk": APB_PERIODS[mode]}
    rows = []
    for short, corner in CORNERS.items():
        log = views / "checks" / f"sta_{mode}_{short}.log"
        sections = run_sta(design_script(views, corner, sdc) + SLACK_SCRIPT, log)
        for section in ("load", "sdc", "parasitics"):
            for line in sections.get(section, []):
                kind = "unmatched object" if "not found" in line else "message"
                faults.append(f"{mode} {short}: {kind} while reading ({section}): {line.strip()}")
        for line in sections.get("check_setup", []):
            faults.append(f"{mode} {short}: check_setup: {line.strip()}")

        seen = {}
        for line in sections.get("clocks", []):
            match = re.fullmatch(r"clock (\S+) ([-\d.eE+]+)", line.strip())
            if not match:
                faults.append(f"{mode} {short}: unparsed clock line: {line.strip()}")
                continue
            seen[match.group(1)] = float(match.group(2))
        for name, want in clocks.items():
            if name not in seen or abs(seen[name] - want) > 1e-6:
                faults.append(f"{mode} {short}: clock {name} at {seen.get(name)} ns, expected {want} ns")
        for name in set(seen) - set(clocks):
            faults.append(f"{mode} {short}: unexpected clock {name}")

        slack = {}
        for line in sections.get("slack", []):
            match = re.fullmatch(r"(setup|hold) (-?[\d.]+)", line.strip())
            if not match:
                faults.append(f"{mode} {short}: unparsed slack line: {line.strip()}")
                continue
            slack[match.group(1)] = float(match.group(2))
        for check in ("setup", "hold"):
            flow = figures[f"{check}_{short}_ns"]
            plain = slack.get(check)
            if plain is None:
                faults.append(f"{mode} {short}: no {check} slack")
                continue
            difference = plain - flow
            rows.append((mode, short, check, plain, flow, difference))
            if abs(difference) > TOLERANCE_NS:
                faults.append(f"{mode} {short}: {check} slack {plain:.4f} ns against {flow:.4f} ns "
                              f"from the flow")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off SDC in plain sta.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--period", type=float, required=True, help="the revision's clk period, ns")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()

    faults = []
    rows = []
    for mode in args.modes:
        try:
            rows += check_mode(args.views, mode, args.period, faults)
        except (StaFault, OSError, ValueError) as error:
            faults.append(f"{mode}: {error}")

    print(f"hand-off SDC in sta, {args.views}")
    print(f"{'mode':6} {'corner':6} {'check':6} {'plain sta':>10} {'flow':>10} {'diff ps':>8}")
    for mode, short, check, plain, flow, difference in rows:
        print(f"{mode:6} {short:6} {check:6} {plain:10.4f} {flow:10.4f} {difference * 1000:8.1f}")
    for fault in faults:
        print(f"fault: {fault}")
    print("hand-off SDC " + ("FAIL" if faults or not rows else "PASS"))
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
