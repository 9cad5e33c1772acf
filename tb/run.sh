#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh  Builds the top-level bench once and runs every run
# -----------------------------------------------------------------------------
#
# tb/run.sh [+plusarg ...]   from anywhere; extra plusargs go to every run
# BENCH_OUT=DIR tb/run.sh    builds and logs in DIR instead of build/tb/bench
# BENCH_RUNS=LINES tb/run.sh runs these plusargs, one run a line, instead of the design's
# BENCH_MORE=LINES tb/run.sh runs these after the design's
# BENCH_DESIGN=FILE tb/run.sh takes sources and runs from another design description
#
# The build binds tb/rsdec_probes.sv into the decoder, whose internal timing checks
# the sign-off bench cannot hold, since it may not reach inside the design.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/tb/bench}
design=${BENCH_DESIGN:-$root/designs/rsdec.json}

if [ -z "${PDK_ROOT:-}" ]; then
    echo "BENCH FAIL: PDK_ROOT is not set, the macro and cell models are missing"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Sources and runs from the design description
field() {
    python3 -c "import json, sys; d = json.load(open('$design')); print('\n'.join($1))"
}
rtl_files=$(field "d['files']" | sed "s|^|$root/|")
bench_files=$(field "d['bench']['files']" | sed "s|^|$root/|")
period=$(field "[str(d['clocks'][0]['period_ns'])]")
defines=$(field "['-D' + name for name in d.get('defines', [])]")

# The kit's model of each macro of the design, after its core's
macro_models() {
    for macro in $(field "d['macros']"); do
        case $macro in
            RM_IHPSG13_1P_*) echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
            RM_IHPSG13_2P_*) echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
        esac
        echo "$sram/$macro.v"
    done | awk '!seen[$0]++'
}
runs=${BENCH_RUNS:-$(field "d['bench']['plusargs']")}
if [ -n "${BENCH_MORE:-}" ]; then
    runs="$runs
$BENCH_MORE"
fi

elapsed() {
    awk -v from="$1" -v to="$2" 'BEGIN { printf "%.2f", to - from }'
}

# Build
# The macros use the kit's functional models. The clock gate cell is a
# behavioural model, because the kit's model takes its clock from timing
# checks that Verilator does not run.
mkdir -p "$out"
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL $defines --timescale 1ns/1ps -j 4 --top-module rsdec_tb -Mdir "$out" -o rsdec_tb \
        $rtl_files $(macro_models) \
        "$root/tb/unit/sg13g2_slgcp_1.sv" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
        $bench_files "$root/tb/rsdec_probes.sv" > "$out/build.log" 2>&1; then
    grep -A4 "%Error" "$out/build.log" | head -40
    echo "BENCH FAIL: the bench did not build"
    exit 1
fi
built=$(date +%s.%N)
printf "%-44s %s\n" "build" "$(elapsed "$start" "$built") s"

# Runs
rm -f "$out/failed"
echo "$runs" | while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/$(echo "$name" | tr '=,+/' '__-_').log"
    run_start=$(date +%s.%N)
    (cd "$root" && "$out/rsdec_tb" $plusargs "$@" "+period_ns=$period") > "$log" 2>&1
    status=$?
    run_end=$(date +%s.%N)
    last=$(grep -v "^- \|^probe: " "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL\|%Error" "$log"; then
        [ "$last" = "BENCH PASS" ] && last="BENCH FAIL: exit status $status"
        echo "1" > "$out/failed"
    fi
    printf "%-44s %-8s %s\n" "$name" "$(elapsed "$run_start" "$run_end") s" "$last"
    grep -m 1 "^BENCH FAIL" "$log" | sed 's/^/    /'
done
finish=$(date +%s.%N)
printf "%-44s %s\n" "all runs" "$(elapsed "$built" "$finish") s"

if [ -f "$out/failed" ]; then
    rm -f "$out/failed"
    exit 1
fi
exit 0
