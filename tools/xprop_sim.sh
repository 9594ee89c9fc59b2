#!/bin/sh
# usage: tools/xprop_sim.sh FILE_LIST TOP WORK_DIR PLUSARGS..
set -eu

files=$1
top=$2
work=$3
shift 3

# The kit's cell models run without their specify blocks. Registers and memories start
# at X, since no start state is asked for.
poppy sim -f "$files" +define+FUNCTIONAL -nospecify --top "$top" --threads 4 --build-threads 4 \
    --cache "$work/poppy_cache" "$@"
