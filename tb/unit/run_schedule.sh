#!/bin/sh
# -----------------------------------------------------------------------------
# run_schedule.sh  Leaf load timing in top-level bench runs
# -----------------------------------------------------------------------------
#
# tb/unit/run_schedule.sh [+test=NAME ...]   default: +test=workload
# BENCH_DESIGN=FILE BENCH_OUT=DIR tb/unit/run_schedule.sh   another design description, built in DIR

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BENCH_OUT:-$root/build/unit/schedule}
design=${BENCH_DESIGN:-$root/designs/rsdec.json}

if [ -z "${PDK_ROOT:-}" ]; then
    echo "BENCH FAIL: PDK_ROOT is not set, the macro and cell models are missing"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

field() {
    python3 -c "import json; d = json.load(open('$design')); print('\n'.join($1))"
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

# The top-level bench as its own script builds it, with the monitor bound in
mkdir -p "$out"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL $defines --timescale 1ns/1ps -j 4 --top-module rsdec_tb -Mdir "$out" -o rsdec_tb \
        $rtl_files $(macro_models) \
        "$root/tb/unit/sg13g2_slgcp_1.sv" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
        $bench_files "$root/tb/unit/schedule_monitor.sv" > "$out/build.log" 2>&1; then
    grep -A4 "%Error" "$out/build.log" | head -40
    echo "BENCH FAIL: the bench did not build"
    exit 1
fi

[ $# -eq 0 ] && set -- +test=workload
log=$out/run.log
(cd "$root" && "$out/rsdec_tb" "$@" "+period_ns=$period") > "$log" 2>&1
status=$?
grep "^SCHEDULE" "$log"
last=$(grep -v "^- \|^SCHEDULE" "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || ! grep -q "^SCHEDULE scans [1-9]" "$log"; then
    echo "BENCH FAIL: the run did not pass or the monitor saw no scan (see $log)"
    exit 1
fi
if ! grep -q "^SCHEDULE last leaf write to scan start .*, 0 scans off schedule" "$log"; then
    echo "BENCH FAIL: a scan started off its schedule (see $log)"
    exit 1
fi
echo "BENCH PASS"
