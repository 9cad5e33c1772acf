#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_sym_store.sh  Build and run the symbol store unit bench
# -----------------------------------------------------------------------------
#
# tb/unit/run_sym_store.sh [collision|enables] [+plusarg ...]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
target=passing
if [[ ${1:-} == collision || ${1:-} == enables ]]; then
    target=$1
    shift
fi

# A mutated copy of the store runs with its own build folder
rtl=${SYM_STORE_RTL:-$root/rtl/kit/ihp/sym1024/rsdec_sym_store.sv}
build=${SYM_STORE_BUILD:-$root/build/unit/sym_store}

if [[ ! -f $rtl ]]; then
    echo "BENCH FAIL: $rtl is missing"
    exit 1
fi
if [[ -z ${PDK_ROOT:-} ]]; then
    echo "BENCH FAIL: PDK_ROOT is not set, the macro and clock gate models are missing"
    exit 1
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The kit's functional 1024x16 two-port model and its clock gate cell model
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_2P_1024x16_c2_bm_bist.v"
    "$root/rtl/kit/ihp/rsdec_clock_gate.sv"
    "$rtl"
    "$root/tb/unit/sym_store_tb.sv"
)
for source in "${sources[@]}"; do
    if [[ ! -f $source ]]; then
        echo "BENCH FAIL: $source is missing"
        exit 1
    fi
done

mkdir -p "$build"
verilator --binary --timing --assert -DFUNCTIONAL -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sym_store_tb -Mdir "$build/obj" \
    "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "BENCH FAIL: the symbol store bench did not build"; exit 1; }

# -----------------------------------------------------------------------------
# Runs: full rate with the reader far behind, so that the writer refills each
# buffer one cycle behind the read; short codewords read from the cycle after
# their last write; gaps and dropped codewords; resets and scan pulses in
# traffic; reads of a slot in the cycle of its write; scan pulses with random
# enables, each followed by a reset.
# -----------------------------------------------------------------------------

runs=(
    "+verilator+seed+1 +lengths=mixed +latency=900 +cover_trailing +cover_switch"
    "+verilator+seed+2 +lengths=short +cover_switch +cover_start"
    "+verilator+seed+3 +lengths=short +write_gap=40 +cover_early +cover_start"
    "+verilator+seed+4 +lengths=long +latency=1000 +cover_trailing"
    "+verilator+seed+5 +lengths=mixed +latency=400 +write_gap=20 +read_gap=20 +drop=1"
    "+verilator+seed+6 +lengths=mixed +latency=200 +resets=8 +scans=8"
    "+verilator+seed+7 +lengths=short +latency=6 +reread=30 +resets=3 +scans=3"
    "+verilator+seed+8 +lengths=mixed +latency=200 +scans=6 +scan_garbage"
)

# The store's assertions must report a read of a slot in the cycle after its
# write, and two write enables at once. These runs pass only when they fail.
case $target in
    collision)
        runs=("+verilator+seed+9 +lengths=short +latency=6 +bad_collision")
        expected="symbol store read and written at address"
        ;;
    enables)
        runs=("+verilator+seed+10 +lengths=mixed +bad_enables")
        expected="symbol store enables not one-hot"
        ;;
esac

failed=0
for run in "${runs[@]}"; do
    log=$build/run_$(echo "$run" | tr -c 'a-z0-9=\n' '_' | cut -c1-60).log
    # shellcheck disable=SC2086
    (cd "$root" && "$build/obj/Vsym_store_tb" $run "$@") > "$log" 2>&1
    status=$?
    echo "run $run"
    grep -E "^sym_store_tb:|^CHECK FAIL|^BENCH|%Error|Assertion" "$log" | head -30
    if [[ $target == passing ]]; then
        if [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log"; then
            grep -q "^BENCH FAIL" "$log" || echo "BENCH FAIL: the run stopped early (see $log)"
            failed=1
        fi
    elif [[ $status -eq 0 ]] || ! grep -q "$expected" "$log"; then
        echo "BENCH FAIL: the store did not report '$expected' (see $log)"
        failed=1
    fi
done

if [[ $failed -eq 0 ]]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
    exit 1
fi
