#!/bin/sh
# usage: scripts/scan_shift_sim.sh [WORK_DIR]
#   SCAN_DEF      layout to simulate (default: the latest DEF of FLOW_VARIANT, base)
#   SCAN_NETLIST  gate netlist to simulate instead of one written from SCAN_DEF
#   STITCH_LOG    flow log that reports the chain lengths
#   SCAN_LENGTHS  expected lengths, in place of those of STITCH_LOG
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${1:-build/scan}"
work=$(cd "${1:-build/scan}" && pwd)
variant=${FLOW_VARIANT:-base}
results=$root/build/flow/results/ihp-sg13g2/channelizer/$variant
logs=$root/build/flow/logs/ihp-sg13g2/channelizer/$variant

# INPUTS

# The flow may be rewriting the variant, so the layout and the log are copied before use.
if [ -z "${SCAN_NETLIST:-}" ]; then
    def=${SCAN_DEF:-}
    if [ -z "$def" ]; then
        for stage in 6_final 5_route 4_cts 3_place; do
            if [ -f "$results/$stage.def" ]; then
                def=$results/$stage.def
                break
            fi
        done
    fi
    if [ -z "$def" ] || [ ! -f "$def" ]; then
        echo "scan_shift_sim: no layout DEF in $results" >&2
        exit 1
    fi
    cp "$def" "$work/channelizer.def"
    echo "layout: $def"
fi

lengths=${SCAN_LENGTHS:-}
if [ -z "$lengths" ]; then
    stitch_log=${STITCH_LOG:-$logs/3_1_place_gp_skip_io.log}
    cp "$stitch_log" "$work/stitch.log"
    lengths=$(sed -n 's/^Scan chains: [0-9]*, lengths //p' "$work/stitch.log" | tail -1)
fi
set -- $lengths
if [ $# -ne 8 ]; then
    echo "scan_shift_sim: expected 8 chain lengths, got '$lengths'" >&2
    exit 1
fi
echo "chain lengths: $lengths"

plusargs=
chain=0
for length in $lengths; do
    plusargs="$plusargs +length$chain=$length"
    chain=$((chain + 1))
done

# NETLIST

pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
if [ -n "${SCAN_NETLIST:-}" ]; then
    cp "$SCAN_NETLIST" "$work/channelizer.v"
else
    # The flow's own technology LEF holds the via rules that its DEF names.
    platform=$FLOW_HOME/platforms/ihp-sg13g2
    cat > "$work/write_netlist.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $work/channelizer.def
write_verilog $work/channelizer.v
EOF
    openroad -no_init -no_splash -threads 2 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -20 "$work/write_netlist.log"; exit 1; }
fi

# CELL MODELS

# Behavioural models are made from the Liberty functions, so that the bench also runs in
# simulators that cannot read the kit's primitives (Verilator). The Liberty gives no
# function for the clock gate, which takes the testbench's model.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log"; exit 1; }

cat > "$work/files.f" <<EOF
$root/tests/scan/scan_shift_tb.sv
$work/channelizer.v
$work/cells.v
$root/tb/clock_gate_cell_model.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
EOF

# SIMULATION

"$root/tools/scan_sim.sh" "$work/files.f" scan_shift_tb "$work" $plusargs > "$work/sim.log" 2>&1 \
    && status=0 || status=$?
grep -E "^chain |scan shift|rror" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "scan shift: all 8 chains pass" "$work/sim.log"; then
    echo "scan_shift_sim: FAIL, see $work/sim.log" >&2
    exit 1
fi
echo "scan_shift_sim: pass"
