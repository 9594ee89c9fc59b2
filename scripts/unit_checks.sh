#!/bin/sh
# usage: scripts/unit_checks.sh [WORK_DIR]
#   UNIT_RTL_DIR  folder whose files replace the RTL files of the same name (a mutated copy)
#   UNIT_DESIGN   design description of the RTL and bench (default design.json)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${1:-build/unit_checks}"
work=$(cd "${1:-build/unit_checks}" && pwd)
replace=${UNIT_RTL_DIR:-}
design=${UNIT_DESIGN:-design.json}
cd "$root"

# FILES

# The RTL and bench come from design.json, the gate cell and SRAMs from their models.
pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 - "$replace" "$design" > "$work/files.f" <<'EOF'
import json
import os
import sys

replace = sys.argv[1]
design = json.load(open(sys.argv[2]))
for name in design['files']:
    copy = os.path.join(replace, os.path.basename(name)) if replace else ''
    print(os.path.abspath(copy if copy and os.path.isfile(copy) else name))
for name in design['bench']['files']:
    print(os.path.abspath(name))
EOF
cat >> "$work/files.f" <<EOF
$root/tb/clock_gate_cell_model.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$root/tests/unit_checks/gated_clock_checks.sv
$root/tests/unit_checks/slot_order_check.sv
$root/tests/unit_checks/memory_checks.sv
$root/tests/unit_checks/unit_checks_bind.sv
EOF
if [ -n "$replace" ]; then
    echo "RTL replaced from $replace:"
    grep -F "$replace" "$work/files.f" || { echo "unit_checks: no file of $replace is in $design" >&2; exit 1; }
fi

top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))" \
    > "$work/plusargs.txt"

# The slot order run is ours alone, because the sign-off's bench is limited to 12 runs.
echo "+test=slot_order" >> "$work/plusargs.txt"

# RUNS

# A run passes only with a bench pass, every bound check reporting and no fault, and each
# gate seen in both states. The slot order run must also reach a cycle in which both slots'
# passes are ready, or it would pass without testing the order. The memory checks report
# once for the clock pins and once for each of the nine macros, each of which must have
# judged a clock edge, and some macro must have had both ports enabled in one cycle. A run
# that stops early prints no UNIT lines.
passed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$work/$(echo "$name" | tr '=' '_').log
    "$root/tools/unit_checks_sim.sh" "$work/files.f" "$top" "$work" $plusargs +period_ns=$period \
        > "$log" 2>&1 && status=0 || status=$?
    case $name in
        test=slot_order) need_both=1 ;;
        *) need_both=0 ;;
    esac
    verdict=$(awk -v status=$status -v need_both=$need_both '
        function fields(first,    i, pair) {
            split("", value)
            for (i = first; i <= NF; i++) {
                if (split($i, pair, "=") != 2 || pair[2] !~ /^[0-9]+$/)
                    return 0
                value[pair[1]] = pair[2] + 0
            }
            return 1
        }
        /^BENCH PASS/ { bench = 1 }
        /^BENCH FAIL/ { bench_fail = 1 }
        /^ERROR/      { errors++ }
        /^UNIT (engine|lane)_clock / {
            units++
            if (!fields(4) || !("edges" in value) || !("stopped" in value) || !("extra" in value) || !("missed" in value))
                unparsed++
            else if (value["edges"] <= 0 || value["stopped"] <= 0 || value["stopped"] >= value["edges"])
                idle++
            faults += value["extra"] + value["missed"]
        }
        /^UNIT slot_order / {
            units++
            if (!fields(4) || !("grants" in value) || !("both_ready_issues" in value) || !("faults" in value))
                unparsed++
            faults += value["faults"]
            both += value["both_ready_issues"]
        }
        /^UNIT memory_clock / {
            units++
            if (!fields(4) || !("samples" in value) || !("faults" in value))
                unparsed++
            else if (value["samples"] <= 0)
                idle++
            faults += value["faults"]
        }
        /^UNIT memory_ports / {
            units++
            if (!fields(4) || !("edges" in value) || !("both_on" in value) || !("conflicts" in value) || !("ties" in value))
                unparsed++
            else if (value["edges"] <= 0)
                idle++
            faults += value["conflicts"] + value["ties"]
            both_on += value["both_on"]
        }
        /^UNIT / && !/^UNIT (engine_clock|lane_clock|slot_order|memory_clock|memory_ports) / { unparsed++ }
        function reason(text) { verdict = verdict (verdict == "" ? "" : ", ") text }
        END {
            if (status != 0) reason("simulator exit " status)
            if (!bench || bench_fail) reason("no BENCH PASS")
            if (units != 14) reason(units + 0 " of 14 unit reports")
            if (unparsed) reason(unparsed " unparsed unit reports")
            if (errors) reason(errors " error lines")
            if (faults) reason(faults " faults")
            if (idle) reason("a gate never ran or never stopped, or a memory check judged nothing")
            if (need_both && both < 1) reason("both slots never ready in one cycle")
            if (both_on < 1) reason("no macro had both ports enabled in one cycle")
            print (verdict == "" ? "pass" : verdict)
        }' "$log")
    [ "$verdict" = pass ] && passed=$((passed + 1))
    echo "$name: $verdict"
    grep "^UNIT" "$log" || true
    grep "^ERROR" "$log" | head -3 || true
done < "$work/plusargs.txt"

runs=$(wc -l < "$work/plusargs.txt")
echo "unit checks: $passed passed, $((runs - passed)) failed"
[ "$runs" -gt 0 ] && [ $passed -eq "$runs" ]
