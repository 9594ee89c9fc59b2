#!/bin/sh
# usage: scripts/gate_checks.sh [WORK_DIR]
#   UNIT_RTL_DIR      folder whose files replace the RTL files of the same name (a mutated copy)
#   UNIT_DESIGN       design description of Rev E and its bench (default eco/design_2.2.json)
#   REFERENCE_DESIGN  design description of release 1.2 (default eco/design_1.2.json)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${1:-build/gate_checks}"
work=$(cd "${1:-build/gate_checks}" && pwd)
replace=${UNIT_RTL_DIR:-}
design=${UNIT_DESIGN:-eco/design_2.2.json}
reference=${REFERENCE_DESIGN:-eco/design_1.2.json}
cd "$root"

# FILES

# The RTL and bench of a design description, the gate cell and the SRAM models.
pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
design_files() {
    python3 - "$1" "$2" <<'EOF'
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
    cat <<EOF
$root/tb/clock_gate_cell_model.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$root/tests/gate_checks/port_recorder.sv
EOF
}

mkdir -p "$work/rev_e" "$work/release_1.2"
design_files "$replace" "$design" > "$work/rev_e/files.f"
cat >> "$work/rev_e/files.f" <<EOF
$root/tests/unit_checks/gated_clock_checks.sv
$root/tests/unit_checks/slot_order_check.sv
$root/tests/unit_checks/memory_checks.sv
$root/tests/unit_checks/unit_checks_bind.sv
$root/tests/gate_checks/power_gate_checks.sv
$root/tests/gate_checks/power_gate_bind.sv
EOF
design_files "" "$reference" > "$work/release_1.2/files.f"
if [ -n "$replace" ]; then
    echo "RTL replaced from $replace:"
    grep -F "$replace" "$work/rev_e/files.f" || { echo "gate_checks: no file of $replace is in $design" >&2; exit 1; }
fi

top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
reference_top=$(python3 -c "import json; print(json.load(open('$reference'))['bench']['top'])")
# Both designs run at the Rev E clock period, so that the two clocks keep the same phases.
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))" \
    > "$work/plusargs.txt"
echo "+test=slot_order" >> "$work/plusargs.txt"

# EXPECTED GATES

# One report per gate of every register bank. The output FIFO holds 16 entries. Each
# addressed delay line adds its rows, which its own report gives.
vector() {
    n=0
    while [ $n -lt "$2" ]; do
        echo "$1[$n]"
        n=$((n + 1))
    done
}

{
    vector config_regs.carrier_clk 32
    vector config_regs.staged_clk 8
    vector config_regs.active_clk 8
    echo "config_regs.block_count_clk"
    echo "config_regs.overrun_clk"
    echo "config_regs.stall_max_clk"
    vector output_fifo.entry_clk 16
    echo "bin_crossbar.side_clk"
    echo "carrier_scheduler.grant_clk"
    echo "carrier_scheduler.request_clk"
} > "$work/gates.txt"

# RUNS

# Each run goes once on Rev E with the unit checks, the gate checks and the port recorder,
# and once on release 1.2 with the recorder alone. Rev E passes a run with a bench pass on
# both, every report present and parsed, no fault, each gate stopped at some edge and the
# port records equal. The existing unit checks are judged as scripts/unit_checks.sh judges
# them. The forward transform has nine stages, each with a delay line report.
passed=0
index=0
: > "$work/runs.txt"
while read -r plusargs; do
    index=$((index + 1))
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    base=$(echo "$name" | tr '=' '_')
    echo "$index $name" >> "$work/runs.txt"

    rm -f "$work/rev_e/$base.rec" "$work/release_1.2/$base.rec"
    start=$(date +%s)
    "$root/tools/unit_checks_sim.sh" "$work/rev_e/files.f" "$top" "$work/rev_e" $plusargs \
        +period_ns=$period +port_record="$work/rev_e/$base.rec" \
        > "$work/rev_e/$base.log" 2>&1 && status=0 || status=$?
    middle=$(date +%s)
    "$root/tools/unit_checks_sim.sh" "$work/release_1.2/files.f" "$reference_top" "$work/release_1.2" $plusargs \
        +period_ns=$period +port_record="$work/release_1.2/$base.rec" \
        > "$work/release_1.2/$base.log" 2>&1 && reference_status=0 || reference_status=$?
    end=$(date +%s)

    case $name in
        test=slot_order) need_both=1 ;;
        *) need_both=0 ;;
    esac
    : > "$work/rev_e/$base.gates"
    verdict=$(awk -v status=$status -v need_both=$need_both -v gate_file="$work/rev_e/$base.gates" '
        function fields(first,    i, pair) {
            split("", value)
            for (i = first; i <= NF; i++) {
                if (split($i, pair, "=") != 2 || pair[2] !~ /^[0-9]+$/)
                    return 0
                value[pair[1]] = pair[2] + 0
            }
            return 1
        }
        function has(names,    list, i, n) {
            n = split(names, list, " ")
            for (i = 1; i <= n; i++)
                if (!(list[i] in value))
                    return 0
            return 1
        }
        function stage(path) {
            sub(/\.u_power_gate_check.*$/, "", path)
            sub(/^.*\./, "", path)
            return path
        }
        FILENAME != ARGV[ARGC - 1] { expected[$1] = 1; next }
        /^BENCH PASS/ { bench = 1 }
        /^BENCH FAIL/ { bench_fail = 1 }
        /^ERROR/      { errors++ }

        # existing unit checks
        /^UNIT (engine|lane)_clock / {
            kind[$2]++
            if (!fields(4) || !has("edges stopped extra missed"))
                unparsed++
            else if (value["edges"] <= 0 || value["stopped"] <= 0 || value["stopped"] >= value["edges"])
                idle++
            faults += value["extra"] + value["missed"]
        }
        /^UNIT slot_order / {
            kind[$2]++
            if (!fields(4) || !has("grants both_ready_issues faults"))
                unparsed++
            faults += value["faults"]
            both += value["both_ready_issues"]
        }
        /^UNIT memory_clock / {
            kind[$2]++
            if (!fields(4) || !has("samples faults"))
                unparsed++
            else if (value["samples"] <= 0)
                idle++
            faults += value["faults"]
        }
        /^UNIT memory_ports / {
            kind[$2]++
            if (!fields(4) || !has("edges both_on conflicts ties"))
                unparsed++
            else if (value["edges"] <= 0)
                idle++
            faults += value["conflicts"] + value["ties"]
            both_on += value["both_on"]
        }

        # gates and delay lines
        /^UNIT gate / {
            if (!fields(5) || !has("edges loads stopped extra missed")) {
                unparsed++
                next
            }
            key = $3
            if (key ~ /^fwd_fft_stage\./)
                key = stage($4) "." substr(key, 15)
            if (key in seen)
                twice++
            seen[key] = 1
            gates++
            gate_faults += value["extra"] + value["missed"]
            if (value["edges"] <= 0 || value["stopped"] <= 0)
                never_stopped = never_stopped " " key
            ran = value["edges"] > value["stopped"]
            print key, ran > gate_file
        }
        /^UNIT delay_line / {
            if (!fields(4) || !has("delay rows edges single order word")) {
                unparsed++
                next
            }
            lines++
            line_faults += value["single"] + value["order"] + value["word"]
            if (value["rows"] > 0) {
                addressed++
                if (value["edges"] <= 0)
                    idle++
                for (r = 0; r < value["rows"]; r++)
                    expected[stage($3) ".row_clk[" r "]"] = 1
            }
        }
        /^UNIT / && !/^UNIT (engine_clock|lane_clock|slot_order|memory_clock|memory_ports|gate|delay_line) / { unparsed++ }

        function reason(text) { verdict = verdict (verdict == "" ? "" : ", ") text }
        END {
            for (key in expected)
                if (!(key in seen))
                    missing++
            for (key in seen)
                if (!(key in expected))
                    unknown++
            if (status != 0) reason("simulator exit " status)
            if (!bench || bench_fail) reason("no BENCH PASS")
            if (kind["engine_clock"] != 1 || kind["lane_clock"] != 2 || kind["slot_order"] != 1 ||
                kind["memory_clock"] != 1 || kind["memory_ports"] != 9)
                reason(kind["engine_clock"] + kind["lane_clock"] + kind["slot_order"] + kind["memory_clock"] + kind["memory_ports"] " of 14 unit reports")
            if (lines != 9) reason(lines + 0 " of 9 delay line reports")
            if (!addressed) reason("no addressed delay line")
            if (missing) reason(missing " gate reports missing")
            if (unknown) reason(unknown " gate reports not expected")
            if (twice) reason(twice " gate reports twice")
            if (unparsed) reason(unparsed " unparsed unit reports")
            if (errors) reason(errors " error lines")
            if (faults) reason(faults " unit faults")
            if (gate_faults) reason(gate_faults " gate faults")
            if (line_faults) reason(line_faults " delay line faults")
            if (idle) reason("a unit check never ran or never stopped, or judged nothing")
            if (need_both && both < 1) reason("both slots never ready in one cycle")
            if (both_on < 1) reason("no macro had both ports enabled in one cycle")
            if (never_stopped != "") reason("never stopped:" never_stopped)
            if (verdict == "")
                printf "pass (%d gates, %d delay lines, %d addressed)\n", gates, lines, addressed
            else
                print verdict
        }' "$work/gates.txt" "$work/rev_e/$base.log")

    # release 1.2 and the records
    # The two clocks are compared apart, because their order within one time step is free.
    if [ $reference_status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/release_1.2/$base.log"; then
        verdict="$verdict; release 1.2 run failed (exit $reference_status)"
    elif [ ! -s "$work/rev_e/$base.rec" ] || [ ! -s "$work/release_1.2/$base.rec" ]; then
        verdict="$verdict; no port record"
    else
        records=$(awk '
            FNR == NR { ref[$1, ++count[$1]] = $0; next }
            !($1 in differ) {
                line = ++seen[$1]
                if (line > count[$1] || $0 != ref[$1, line])
                    differ[$1] = sprintf("first %s difference at line %d: release 1.2 \"%s\", Rev E \"%s\"",
                                         $1, line, line > count[$1] ? "end" : ref[$1, line], $0)
            }
            END {
                for (clock in count)
                    if (!(clock in differ) && seen[clock] < count[clock])
                        differ[clock] = sprintf("first %s difference at line %d: release 1.2 \"%s\", Rev E \"end\"",
                                                clock, seen[clock] + 1, ref[clock, seen[clock] + 1])
                for (clock in seen)
                    if (!(clock in count))
                        differ[clock] = "no " clock " lines in release 1.2"
                for (clock in differ)
                    text = text (text == "" ? "" : "; ") differ[clock]
                if (text == "")
                    text = sprintf("records equal (%d clk, %d pclk lines)", seen["clk"], seen["pclk"])
                printf "%s", text
            }' "$work/release_1.2/$base.rec" "$work/rev_e/$base.rec")
        verdict="$verdict; $records"
    fi

    case $verdict in
        "pass ("*"; records equal"*) passed=$((passed + 1)) ;;
    esac
    echo "$name: $verdict ($((middle - start)) s Rev E, $((end - middle)) s release 1.2)"
    grep "^ERROR" "$work/rev_e/$base.log" | head -3 || true
done < "$work/plusargs.txt"

# GATE TABLE

# A gate ran in a run when its clock passed at least one edge, and it must run in some run.
runs=$(wc -l < "$work/runs.txt")
while read -r index name; do
    base=$(echo "$name" | tr '=' '_')
    sed "s/^/$index /" "$work/rev_e/$base.gates"
done < "$work/runs.txt" > "$work/gate_runs.txt"
awk '{ print $2 }' "$work/gate_runs.txt" | grep -v -x -F -f "$work/gates.txt" | sort -u -V \
    | cat "$work/gates.txt" - > "$work/gate_order.txt"

echo
awk '{ printf "run %2d  %s\n", $1, $2 }' "$work/runs.txt"
: > "$work/never_ran.txt"
awk -v runs=$runs -v never_file="$work/never_ran.txt" '
    FILENAME == ARGV[1] { order[++count] = $1; next }
    $3 == 1 { ran[$2, $1] = 1 }
    END {
        printf "%-32s", "gate"
        for (r = 1; r <= runs; r++)
            printf " %2d", r
        print "  runs"
        for (i = 1; i <= count; i++) {
            total = 0
            printf "%-32s", order[i]
            for (r = 1; r <= runs; r++) {
                printf "  %s", (order[i], r) in ran ? "x" : "."
                total += (order[i], r) in ran
            }
            printf "  %d\n", total
            if (total == 0)
                print order[i] > never_file
        }
    }' "$work/gate_order.txt" "$work/gate_runs.txt"
if [ -s "$work/never_ran.txt" ]; then
    echo "never ran in any run: $(tr '\n' ' ' < "$work/never_ran.txt")"
fi

echo "gate checks: $passed passed, $((runs - passed)) failed"
[ "$runs" -gt 0 ] && [ $passed -eq "$runs" ] && [ ! -s "$work/never_ran.txt" ]
