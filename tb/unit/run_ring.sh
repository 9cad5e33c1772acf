#!/bin/sh
# -----------------------------------------------------------------------------
# run_ring.sh  Builds and runs the ring node and register file bench
# -----------------------------------------------------------------------------
#
# tb/unit/run_ring.sh [+plusarg ...]   from any folder

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

# A mutated copy of an RTL file in RING_RTL takes the place of the original,
# with its own build folder
out=${RING_BUILD:-$root/build/io/ring}
regs=$root/rtl/rsdec_regs.sv
ring=$root/rtl/rsdec_ring.sv
if [ -n "${RING_RTL:-}" ]; then
    [ -f "$RING_RTL/rsdec_regs.sv" ] && regs=$RING_RTL/rsdec_regs.sv
    [ -f "$RING_RTL/rsdec_ring.sv" ] && ring=$RING_RTL/rsdec_ring.sv
fi

if [ -z "${PDK_ROOT:-}" ]; then
    echo "BENCH FAIL: PDK_ROOT is not set, the clock gate cell model is missing"
    exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The counters load through the IHP clock gate cell, simulated from the kit's model.
files="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $root/rtl/rsdec_pkg.sv $root/rtl/kit/ihp/rsdec_sync.sv $root/rtl/kit/ihp/rsdec_reset_sync.sv \
    $root/rtl/kit/ihp/rsdec_clock_gate.sv $regs $ring $root/tb/unit/ring_tb.sv"

mkdir -p "$out"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module ring_tb -Mdir "$out" $files > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "BENCH FAIL: ring bench did not build"
    exit 1
fi

(cd "$root" && "$out/Vring_tb" "$@") > "$out/run.log" 2>&1
status=$?
grep -v "^- " "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log"; then
    grep -q "^BENCH FAIL" "$out/run.log" || echo "BENCH FAIL: ring bench stopped early"
    exit 1
fi
