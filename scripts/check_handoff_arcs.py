#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from handoff_sta import DESIGN, StaFault, design_script, run_sta

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# The view is written from the same netlist, parasitics and constraints, so only its
# table interpolation and rounding should make it optimistic against flat timing. On the
# pessimistic side the layout tool's own delay calculation adds to that: its early delays
# through some AOI cells on the APB inputs came out up to 40 ps apart from sta's.
OPTIMISM_PS = 5.0
PESSIMISM_PS = 50.0

# Every port path, in ns. A setup arc is the data delay from the port less the clock
# latency at the register plus its setup time, and a hold arc the latency plus the hold
# time less the data delay, as a timing model counts them, so the input delay drops out.
# At an output it is the arrival after the clock edge at zero. The same script times the
# flat layout and the view, where the data delay and latency are zero and the check is
# the view's arc.
ARC_SCRIPT = """\
puts "== arcs"
proc ns {seconds} { sta::time_sta_ui $seconds }
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach kind {max min} {
            set worst {}
            foreach end [find_timing_paths -${rf}_from $port -path_delay $kind \\
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_output_delay]} {
                    puts "through $name $rf [get_full_name [$end pin]]"
                    continue
                }
                if {[$end target_clk] eq "NULL"} {
                    puts "unclocked $name $rf [get_full_name [$end pin]]"
                    continue
                }
                set clock [get_name [$end target_clk]]
                set launch [get_name [get_property $end startpoint_clock]]
                set data [expr {[ns [$end data_arrival_time]] - [ns [[[$end path] start_path] arrival]]}]
                set latency [ns [$end target_clk_delay]]
                set check [ns [$end margin]]
                if {$kind eq "max"} {
                    set value [expr {$data - $latency + $check}]
                } else {
                    set value [expr {$latency + $check - $data}]
                }
                set key [list $clock $launch]
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                lassign $key clock launch
                puts [format "in %s %s %s %s %.5f %s" [expr {$kind eq "max" ? "setup" : "hold"}] $name $rf $clock \
                    $value $launch]
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach kind {max min} {
            set worst {}
            foreach end [find_timing_paths -${rf}_to $port -path_delay $kind \\
                             -group_path_count 1000 -endpoint_path_count 50] {
                if {![$end is_output_delay]} {
                    continue
                }
                if {[get_property $end startpoint_clock] in {"" NULL}} {
                    puts "unclocked $name $rf [get_full_name [get_property $end startpoint]]"
                    continue
                }
                set clock [get_name [get_property $end startpoint_clock]]
                set value [ns [$end data_arrival_time]]
                if {![dict exists $worst $clock]
                    || ($kind eq "max" ? $value > [dict get $worst $clock] : $value < [dict get $worst $clock])} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts [format "out %s %s %s %s %.5f" [expr {$kind eq "max" ? "late" : "early"}] $name $rf $clock $value]
            }
        }
    }
}
"""


# THE VIEW ALONE

def view_ports(path):
    """{port: [direction, bits]} of the view's cell, with the bit numbers of each bus."""
    ports = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and current is not None:
            ports[current] = match.group(1)
            current = None
    if not ports:
        raise StaFault(f"no pins in {path}")
    declared = {}
    for pin, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        known = declared.setdefault(name, [direction, set()])
        if known[0] != direction:
            raise StaFault(f"{path.name}: {name} mixes directions")
        if bit is not None:
            known[1].add(bit)
    return declared


def wrapper(declared):
    lines = [f"module {DESIGN}_view_top ({', '.join(declared)});"]
    for name, (direction, bits) in declared.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name in declared)
    lines.append(f"  {DESIGN} u_block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def wrapper_sdc(sdc):
    """The clocks, derates and loads of the SDC, with every port delayed from every clock."""
    keep = [line for line in sdc.read_text().splitlines()
            if re.match(r"(create_clock|set_timing_derate|set_load) ", line)]
    clocks = re.findall(r"^create_clock -name (\S+)", sdc.read_text(), re.M)
    if not clocks or not any(line.startswith("set_load") for line in keep):
        raise StaFault(f"{sdc} has no clock or no port load")
    for number, clock in enumerate(clocks):
        add = " -add_delay" if number else ""
        keep.append(f"set_input_delay 0 -clock {clock}{add} [all_inputs -no_clocks]")
        keep.append(f"set_output_delay 0 -clock {clock}{add} [all_outputs]")
    # Each arc is timed against its own clock only, as in the flat layout.
    keep.append("set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in clocks))
    keep.append("set_propagated_clock [all_clocks]")
    return "\n".join(keep) + "\n"


def view_script(views, corner, sdc):
    view = views / f"{DESIGN}_{corner}.lib"
    top = views / "checks" / f"view_top_{corner}.v"
    top.write_text(wrapper(view_ports(view)))
    constraints = views / "checks" / f"view_top_{corner}.sdc"
    constraints.write_text(wrapper_sdc(sdc))
    return "\n".join([
        f"read_liberty {{{view}}}",
        f"read_verilog {{{top}}}",
        f"link_design {DESIGN}_view_top",
        'puts "== sdc"',
        f"read_sdc {{{constraints}}}",
    ]) + "\n"


# COMPARISON

def arcs(lines, faults, side):
    """The arcs by (check, port, rf, clock), the clocks that launch each input, and the
    paths that end at no clock."""
    found = {}
    launches = {}
    unclocked = set()
    for line in lines:
        words = line.split()
        if words[0] == "through" and len(words) == 4:
            faults.append(f"{side}: input {words[1]} reaches output {words[3]} without a register")
        elif words[0] == "unclocked" and len(words) == 4:
            unclocked.add(f"{words[1]} {words[2]} to {words[3]}")
        elif words[0] == "in" and len(words) == 7:
            _, check, port, rf, clock, value, launch = words
            key = (check, port, rf, clock)
            found[key] = max(found.get(key, float(value)), float(value))
            launches.setdefault(port, set()).add(launch)
        elif words[0] == "out" and len(words) == 6:
            _, check, port, rf, clock, value = words
            found[(check, port, rf, clock)] = float(value)
        else:
            faults.append(f"{side}: unparsed line: {line}")
    return found, launches, unclocked


def timed(views, corner, name, script, faults):
    sections = run_sta(script + ARC_SCRIPT, views / "checks" / f"arcs_{name}_{corner}.log")
    for section in ("load", "sdc", "parasitics"):
        for line in sections.get(section, []):
            faults.append(f"{corner} {name}: message while reading ({section}): {line.strip()}")
    return arcs(sections.get("arcs", []), faults, f"{corner} {name}")


def compare(views, corner, sdc, faults):
    flat, launches, unclocked = timed(views, corner, "flat", design_script(views, corner, sdc), faults)
    view, _, _ = timed(views, corner, "view", view_script(views, corner, sdc), faults)
    # A path that set_max_delay bounds to a pin without a clock check has no arc in a view.
    for path in sorted(unclocked):
        print(f"{corner}: not compared, no clock at the end: {path}")
    worst = {}
    counts = {}
    for key in sorted(set(flat) | set(view)):
        check, port, rf, clock = key
        # The view keeps no exception given with -to, so an arc into the other clock that
        # the constraints set aside for hold is only listed.
        crossing = port in launches and clock not in launches[port]
        if key not in flat and crossing:
            print(f"{corner}: not compared, {check} {port} {rf} into {clock} is a clock crossing "
                  f"without that check in the constraints, view {view[key]:.4f} ns")
            continue
        if key not in view:
            faults.append(f"{corner}: the view has no {check} arc {port} {rf} for {clock}, flat {flat[key]:.4f} ns")
            continue
        if key not in flat:
            faults.append(f"{corner}: flat timing has no {check} path {port} {rf} for {clock}, view {view[key]:.4f} ns")
            continue
        counts[check] = counts.get(check, 0) + 1
        # a larger arc is the safer one, but for the earliest output
        optimism = (view[key] - flat[key]) * 1000 * (1 if check == "early" else -1)
        found = worst.setdefault(check, {"optimistic": (0.0, "-"), "pessimistic": (0.0, "-")})
        if optimism > found["optimistic"][0]:
            found["optimistic"] = (optimism, f"{port} {rf}")
        if -optimism > found["pessimistic"][0]:
            found["pessimistic"] = (-optimism, f"{port} {rf}")
        if optimism > OPTIMISM_PS or -optimism > PESSIMISM_PS:
            faults.append(f"{corner}: {check} {port} {rf} for {clock}: view {view[key]:.4f} ns, "
                          f"flat {flat[key]:.4f} ns")
    return worst, counts


def main():
    parser = argparse.ArgumentParser(description="Compares the timing views' port arcs with flat sta.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    sdc = args.views / "checks" / "timing_views.sdc"
    faults = []
    results = {}
    for corner in args.corners:
        try:
            results[corner] = compare(args.views, corner, sdc, faults)
        except (StaFault, OSError, ValueError) as error:
            faults.append(f"{corner}: {error}")

    print(f"timing views in sta against flat sta of the layout, {args.views}")
    print(f"limits: {OPTIMISM_PS} ps optimistic, {PESSIMISM_PS} ps pessimistic")
    print(f"{'corner':16} {'arc':6} {'compared':>8} {'optimistic ps':>14}  {'at':18} {'pessimistic ps':>14}  at")
    for corner, (worst, counts) in results.items():
        for check in ("setup", "hold", "late", "early"):
            if check not in worst:
                faults.append(f"{corner}: no {check} arc was compared")
                continue
            optimism, optimistic_at = worst[check]["optimistic"]
            pessimism, pessimistic_at = worst[check]["pessimistic"]
            print(f"{corner:16} {check:6} {counts[check]:8} {optimism:14.2f}  {optimistic_at:18} "
                  f"{pessimism:14.2f}  {pessimistic_at}")
    for fault in faults:
        print(f"fault: {fault}")
    print("timing views " + ("FAIL" if faults or not results else "PASS"))
    return 1 if faults or not results else 0


if __name__ == "__main__":
    sys.exit(main())
