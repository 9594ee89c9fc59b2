import os
import subprocess
from pathlib import Path

DESIGN = "channelizer"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The kit characterizes its SRAMs at -55 C where the cells are at -40 C. The flow pairs
# them the same way.
SRAM_CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
STA_THREADS = 4
STA_TIMEOUT_S = 1800


class StaFault(Exception):
    pass


def liberty_files(corner):
    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise StaFault("FLOW_HOME and PDK_ROOT must name the flow and the kit")
    files = [Path(flow) / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{corner}.lib"]
    files += [Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{sram}_{SRAM_CORNERS[corner]}.lib"
              for sram in SRAMS]
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        raise StaFault(f"no Liberty {' '.join(missing)}")
    return files


def design_script(views, corner, sdc):
    """Tcl that loads the routed netlist at one corner and reads the SDC, with markers."""
    lines = [f"read_liberty {{{file}}}" for file in liberty_files(corner)]
    lines += [
        f"read_verilog {{{views / (DESIGN + '.v')}}}",
        f"link_design {DESIGN}",
        # No sign-off helper is at hand on the integrator's side, so nothing may be sourced.
        "rename source source_kept",
        "proc source {args} { error \"the SDC sources [lindex $args end]\" }",
        'puts "== sdc"',
        f"read_sdc {{{sdc}}}",
        "rename source {}",
        "rename source_kept source",
        'puts "== parasitics"',
        f"read_spef {{{views / f'{DESIGN}_{corner}.spef'}}}",
    ]
    return "\n".join(lines) + "\n"


def run_sta(script, log):
    """Runs sta on the script and returns its output by section, as {marker: [lines]}."""
    script_file = log.with_suffix(".tcl")
    script_file.write_text(script + 'puts "== end"\n')
    command = ["sta", "-no_init", "-no_splash", "-threads", str(STA_THREADS), "-exit", str(script_file)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=STA_TIMEOUT_S)
    except FileNotFoundError:
        raise StaFault("sta is not installed")
    except subprocess.TimeoutExpired:
        raise StaFault(f"sta ran over {STA_TIMEOUT_S} s on {script_file}")
    output = result.stdout + result.stderr
    log.write_text(output)
    sections = {"load": []}
    current = "load"
    for line in output.splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            sections[current] = []
        elif line.strip():
            sections[current].append(line)
    if result.returncode != 0 or "end" not in sections:
        tail = " | ".join(output.splitlines()[-5:])
        raise StaFault(f"sta stopped (exit {result.returncode}) before the end of {script_file}: {tail}")
    return sections
