#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_output.sh  Build and run the output stage unit bench
# -----------------------------------------------------------------------------
#
# tb/unit/run_output.sh [+plusarg ...]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# A mutated copy of the stage runs with its own build folder
rtl=${OUTPUT_RTL:-$root/rtl/rsdec_output.sv}
build=${OUTPUT_BUILD:-$root/build/unit/output}

if [[ ! -f $rtl ]]; then
    echo "BENCH FAIL: $rtl is missing"
    exit 1
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

sources=(
    "$root/rtl/kit/ihp/rsdec_clock_gate.sv"
    "$root/tb/unit/sg13g2_slgcp_1.sv"
    "$rtl"
    "$root/tb/unit/output_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module output_tb -Mdir "$build/obj" \
    "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "BENCH FAIL: the output bench did not build"; exit 1; }

# -----------------------------------------------------------------------------
# Runs: full rate with out_ready high and results back to back, lone
# codewords with the start latency checked, then random out_ready with
# holds after the first byte and gaps between results.
# -----------------------------------------------------------------------------

runs=(
    "+verilator+seed+1 +ready=100 +full_rate"
    "+verilator+seed+2 +ready=100 +lone"
    "+verilator+seed+3 +ready=70 +hold=12 +gap=20"
    "+verilator+seed+4 +ready=30 +hold=40 +gap=3"
    "+verilator+seed+5 +ready=90 +hold=3"
)

failed=0
for run in "${runs[@]}"; do
    log=$build/run_$(echo "$run" | tr -c 'a-z0-9=\n' '_' | cut -c1-60).log
    # shellcheck disable=SC2086
    (cd "$root" && "$build/obj/Voutput_tb" $run "$@") > "$log" 2>&1
    status=$?
    echo "run $run"
    grep -E "^output_tb:|^MISMATCH|^BENCH|%Error|Assertion" "$log" | head -24
    if [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log"; then
        grep -q "^BENCH FAIL" "$log" || echo "BENCH FAIL: the run stopped early (see $log)"
        failed=1
    fi
done

if [[ $failed -eq 0 ]]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
    exit 1
fi
