#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_search.sh  Build and run the root search unit bench
# -----------------------------------------------------------------------------
#
# tb/unit/run_search.sh [EVALUATORS]   (default: N_EVAL of rsdec_pkg)

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
evaluators=${1:-}
[[ $# -gt 0 ]] && shift

# A mutated copy of an RTL file in SEARCH_RTL takes the place of the original,
# with its own build folder
build=${SEARCH_BUILD:-$root/build/unit_search}
replacements=${SEARCH_RTL:-}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

sources=(
    rtl/rsdec_pkg.sv
    rtl/gf_mul.sv
    rtl/gf_square.sv
    rtl/kit/ihp/rsdec_clock_gate.sv
    tb/unit/sg13g2_slgcp_1.sv
    rtl/rsdec_eval.sv
    rtl/rsdec_search_rank.sv
    rtl/rsdec_search_locator.sv
    rtl/rsdec_search_result.sv
    rtl/rsdec_search.sv
    tb/unit/search_tb.sv
)

parameter=()
object=$build/obj
if [[ -n $evaluators ]]; then
    parameter=(-GEVALUATORS="$evaluators")
    object=$build/obj_e$evaluators
fi

if [[ -n $replacements ]]; then
    for index in "${!sources[@]}"; do
        copy=$replacements/$(basename "${sources[$index]}")
        if [[ ${sources[$index]} == rtl/* && -f $copy ]]; then
            sources[index]=$copy
        fi
    done
fi

mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module search_tb "${parameter[@]}" -Mdir "$object" \
    "${sources[@]}" > "$build/build.log" 2>&1 \
    || { cat "$build/build.log"; echo "BENCH FAIL (build)"; exit 1; }

# Records whose one passing leaf has a root at each tree position, where the
# error value depends on y_second. The model never chooses such a leaf on a
# real codeword, so the records of tests/cases leave y_second unchecked.
tree_roots=$build/tree_roots.hex
python3 model/gen_tree_roots.py --output "$tree_roots" \
    || { echo "BENCH FAIL (tree root records)"; exit 1; }

# -----------------------------------------------------------------------------
# Runs: random engine hold-offs and output backpressure, then full rate, then
# full rate at n = 204 with every result at the fixed latency. With a lead,
# the last leaf write of each bank comes that many cycles before the scan
# slot of its codeword. A lead of 56 is the offset, so results stay 204
# cycles apart even when every codeword needs 16 reads. The workload's old
# lead of 30 spaces them 230 cycles apart, whatever the reads. With
# last_passes the longest load, 16 reads and a passing last leaf, must take
# all 56 cycles. With late_load, one codeword at a time and hold-offs that
# keep each load past its slot, every scan and result must come at the exact
# cycle the bench derives from its own grants, first with every leaf failing
# the degree test and then on the records as they are.
# -----------------------------------------------------------------------------

full_204="+busy=0 +long_busy=0 +ready=100 +gap=0 +passes=2 +length=204 +full_rate"
runs=(
    "+verilator+seed+1"
    "+verilator+seed+2 +busy=70 +ready=30 +gap=50"
    "+verilator+seed+3 +busy=10 +long_busy=10 +ready=90 +gap=0"
    "+verilator+seed+4 +busy=0 +long_busy=0 +ready=100 +gap=0 +passes=2"
    "+verilator+seed+5 $full_204"
    "+verilator+seed+6 $full_204 +lead=56"
    "+verilator+seed+7 $full_204 +lead=56 +unloadable=10"
    "+verilator+seed+8 $full_204 +lead=56 +unloadable=1"
    "+verilator+seed+9 $full_204 +lead=56 +unloadable=2 +last_passes"
    "+verilator+seed+10 +busy=0 +long_busy=0 +ready=100 +gap=300 +unloadable=3 +last_passes"
    "+verilator+seed+11 $full_204 +lead=30 +unloadable=10"
    "+verilator+seed+12 +late_load +busy=30 +long_busy=0 +ready=70 +gap=20 +unloadable=1"
    "+verilator+seed+13 +late_load +busy=30 +long_busy=5 +ready=70 +gap=20"
    "+verilator+seed+14 +cases=$tree_roots"
    "+verilator+seed+15 +cases=$tree_roots $full_204 +lead=56"
)

run_bench() {
    log=$build/run_$(echo "$1" | tr -c 'a-z0-9=\n' '_' | cut -c1-60).log
    # shellcheck disable=SC2086
    "$object/Vsearch_tb" $1 +verilator+rand+reset+2 "${@:2}" > "$log" 2>&1 || true
    grep -E "^search_tb:|ERROR|BENCH|Assertion failed" "$log" | head -20
    grep -q "^BENCH PASS" "$log"
}

failed=0
for run in "${runs[@]}"; do
    run_bench "$run" "$@" || failed=1
done

if [[ $failed -eq 0 ]]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
    exit 1
fi
