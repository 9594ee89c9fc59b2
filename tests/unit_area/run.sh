#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit_area_test}
mkdir -p "$work"
: "${FLOW_HOME:?FLOW_HOME must point to the flow}" "${PDK_ROOT:?PDK_ROOT must point to the PDK}"
status=0

run() {
    python3 "$root/scripts/unit_area.py" \
        --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
        --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" "$@"
}

# TABLES OF THE TINY NETLIST

if ! run --netlist "$here/tiny.v" --out "$work/tiny.txt" --json "$work/tiny.json" 2> "$work/tiny.err"; then
    echo "FAIL tiny netlist: $(cat "$work/tiny.err")"
    exit 1
fi
sed -n '/^BY UNIT$/,$p' "$work/tiny.txt" > "$work/tiny_tables.txt"
if diff -u "$here/expected.txt" "$work/tiny_tables.txt"; then
    echo "PASS tiny netlist: tables as expected"
else
    echo "FAIL tiny netlist: tables differ from expected.txt"
    status=1
fi

# BAD INPUTS

# Each must end with a non-zero exit and one line naming the reason.
refused() {
    label=$1
    reason=$2
    shift 2
    if run "$@" > "$work/$label.out" 2> "$work/$label.err"; then
        echo "FAIL $label: accepted"
        status=1
    elif [ "$(wc -l < "$work/$label.err")" -eq 1 ] && grep -q "$reason" "$work/$label.err"; then
        echo "PASS $label: $(cat "$work/$label.err")"
    else
        echo "FAIL $label: $(cat "$work/$label.err")"
        status=1
    fi
}
refused bad_master_netlist "master sg13g2_or2_9 of _15_ is in none of the LEFs" --netlist "$here/bad_master.v"
refused bad_master_def "master sg13g2_nand2_9 of _11_ is in none of the LEFs" --def "$here/bad_master.def"
refused no_components_def "has no COMPONENTS section" --def "$here/no_components.def"

exit $status
