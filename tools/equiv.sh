#!/bin/sh
set -eu

netlist=$1
stages=$2
# eqcheck refuses a path through a symbolic link (build/ is one), so the job runs in the
# resolved folder. It also refuses inputs in its working folder, so they go one below.
mkdir -p "$3"
work=$(realpath "$3")
shift 3

for file in "$netlist" "$stages/hints.lec"; do
    if [ ! -f "$file" ]; then
        echo "equiv: $file is missing" >&2
        exit 1
    fi
done

cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$cells $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# REFERENCE

lib_options=
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
gatesyn ref --top channelizer $lib_options --remove-port scan_out \
    --findings "$work/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log"; exit 1; }

# NETLIST

# The stitched chains drive scan_out, which the RTL ties low, so the port goes from the
# netlist copy as it went from the reference.
awk '
    !done && /^module / { header = 1 }
    header {
        text = text $0 "\n"
        if ($0 ~ /\);/) {
            gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text)
            gsub(/scan_out[ \t\n]*,[ \t\n]*/, "", text)
            printf "%s", text
            header = 0
            done = 1
        }
        next
    }
    /^[ \t]*output[ \t]+(\[7:0\][ \t]+)?scan_out;/ { sub(/output/, "wire") }
    { print }
' "$netlist" > "$work/in/net.v"

# JOB

# With two clocks the pulse guards must be off, so glitches and clock crossings are not
# checked here. Scan is held off as in functional mode.
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'channelizer'
verilog_design2_top: 'channelizer'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
case $status in
    0) echo "equiv: $netlist is equivalent to the RTL" ;;
    1) echo "equiv: $netlist differs from the RTL" >&2 ;;
    2) echo "equiv: eqcheck gave no answer, which counts as a failure" >&2 ;;
    *) echo "equiv: eqcheck stopped with exit $status, see $work/run.log" >&2 ;;
esac
exit $status
