#!/bin/sh
# usage: scripts/apb_reset_check.sh BRIDGE_FILE WORK_DIR [PLUSARGS]
set -eu

bridge=$1
work=$2
shift 2
mkdir -p "$work"

# The bench takes the decode of the request and the held words from the bridge itself,
# because bridge versions decode them from different nets.
python3 "$(dirname "$0")/apb_decode.py" "$bridge" "$work/apb_decode.svh"

# The bench is found from this script's folder and the RTL from the working folder, which
# must be the repository root.
bench=$(dirname "$0")/../tests/apb_reset/apb_reset_tb.sv
cat > "$work/files.f" <<LIST
+incdir+$work
$bridge
rtl/sync_2ff.v
rtl/reset_sync.v
$bench
LIST

exec tools/unit_checks_sim.sh "$work/files.f" apb_reset_tb "$work" "$@"
