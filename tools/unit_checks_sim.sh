#!/bin/sh
# usage: tools/unit_checks_sim.sh FILE_LIST TOP WORK_DIR PLUSARGS..
set -eu

files=$1
top=$2
work=$3
shift 3

# The kit's SRAM models need FUNCTIONAL for their behavioural core.
poppy sim -f "$files" +define+FUNCTIONAL --top "$top" --threads 4 --build-threads 4 \
    --cache "$work/poppy_cache" "$@"
