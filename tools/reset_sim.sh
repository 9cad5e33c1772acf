#!/bin/sh
# -----------------------------------------------------------------------------
# reset_sim.sh  Simulation of a bench from a chosen start state
# -----------------------------------------------------------------------------
#
# tools/reset_sim.sh FILE_LIST TOP PART STATE LOG [+plusarg ...]
#
# STATE is x (four states), zero, one or random:SEED (two states in every
# instance of module PART). SIM_THREADS sets the simulator's threads, 1 by default.

set -u

if [ $# -lt 5 ]; then
    echo "usage: reset_sim.sh FILE_LIST TOP PART STATE LOG [+plusarg ...]" >&2
    exit 2
fi

list=$1
top=$2
part=$3
state=$4
log=$5
shift 5

refuse() {
    echo "reset_sim.sh: $1" | tee "$log" >&2
    exit 2
}

case $state in
    x)        start="" ;;
    zero)     start="--two-state=0 --two-state-module $part" ;;
    one)      start="--two-state=1 --two-state-module $part" ;;
    random:*) seed=${state#random:}
              case $seed in
                  ''|*[!0-9]*) refuse "bad seed in start state $state" ;;
              esac
              start="--two-state=random:$seed --two-state-module $part" ;;
    *)        refuse "unknown start state $state" ;;
esac

# The kit's cell and macro models run functional, without their timing checks.
exec poppy sim -f "$list" -DFUNCTIONAL -nospecify --top "$top" --seed 1 --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" $start "$@" > "$log" 2>&1
