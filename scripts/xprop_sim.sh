#!/bin/sh
# usage: scripts/xprop_sim.sh [WORK_DIR]
#   XPROP_NETLIST  gate netlist (default: the synthesized one)
#   XPROP_RTL      RTL files to simulate instead of a netlist
#   XPROP_CYCLES   clk cycles after the APB transfers (default: 3000)
#   XPROP_ID       the revision's ID register value (default: 43484e01)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${1:-build/xprop}"
work=$(cd "${1:-build/xprop}" && pwd)
netlist=${XPROP_NETLIST:-$root/build/synth/channelizer.v}
cycles=${XPROP_CYCLES:-3000}
id=${XPROP_ID:-43484e01}

design=$work/channelizer.v
if [ -n "${XPROP_RTL:-}" ]; then
    design=
    for file in $XPROP_RTL; do
        if [ ! -f "$file" ]; then
            echo "xprop_sim: no RTL file $file" >&2
            exit 1
        fi
        design="$design $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
    done
    echo "RTL: $XPROP_RTL"
elif [ ! -f "$netlist" ]; then
    echo "xprop_sim: no netlist $netlist" >&2
    exit 1
else
    cp "$netlist" "$work/channelizer.v"
    echo "netlist: $netlist"
fi

# The kit's own cell models keep their four-state behaviour, so an unreset flip-flop
# stays X here where a two-state model would hide it.
pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > "$work/files.f" <<EOF
$root/tests/scan/xprop_tb.sv
$(printf '%s\n' $design)
$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
EOF

"$root/tools/xprop_sim.sh" "$work/files.f" xprop_tb "$work" +cycles=$cycles +id=$id > "$work/sim.log" 2>&1 \
    && status=0 || status=$?
grep -E " ns: |clk cycles|ID read|APB|^xprop:|rror" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^xprop: pass" "$work/sim.log"; then
    echo "xprop_sim: FAIL, see $work/sim.log" >&2
    exit 1
fi
