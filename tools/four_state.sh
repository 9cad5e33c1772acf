#!/bin/sh
# -----------------------------------------------------------------------------
# four_state.sh  Four-state simulation of a bench from a file list
# -----------------------------------------------------------------------------
#
# tools/four_state.sh FILE_LIST TOP LOG [+plusarg ...]

set -u

list=$1
top=$2
log=$3
shift 3

# The kit's cell and macro models run functional, without their timing checks.
exec poppy sim -f "$list" -DFUNCTIONAL -nospecify --top "$top" --seed 1 --threads 4 "$@" > "$log" 2>&1
