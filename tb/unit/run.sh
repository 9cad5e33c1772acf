#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh  Builds and runs the stage 2 unit benches in Verilator
# -----------------------------------------------------------------------------
#
# tb/unit/run.sh [reenc|interp|all] [+plusarg ...]   from the repository root

set -u

bench_set=${1:-all}
[ $# -gt 0 ] && shift

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit

if [ -z "${PDK_ROOT:-}" ]; then
    echo "BENCH FAIL: PDK_ROOT is not set, the node memory model is missing"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The node memory is the IHP wrapper over the kit's functional macro model.
# The clock gate is a behavioral model, since the kit's cell model needs
# its timing checks to drive its clock.
common="$root/rtl/gf_mul.sv $root/rtl/gf_square.sv $root/tb/unit/model/rsdec_clock_gate.sv"
reenc_files="$common $root/rtl/rsdec_reenc.sv $root/tb/unit/reenc_tb.sv"
interp_files="$common $root/rtl/rsdec_reenc.sv $root/rtl/rsdec_interp_prep.sv \
    $root/rtl/rsdec_interp_slice.sv $root/rtl/rsdec_interp.sv \
    $root/rtl/kit/ihp/rsdec_node_ram.sv \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $root/tb/unit/interp_tb.sv"

run_bench() {
    name=$1
    files=$2
    shift 2
    mkdir -p "$out/$name"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -j 4 --top-module "${name}_tb" -Mdir "$out/$name" \
            $files > "$out/$name/build.log" 2>&1; then
        tail -20 "$out/$name/build.log"
        echo "BENCH FAIL: $name bench did not build"
        return 1
    fi
    (cd "$root" && "$out/$name/V${name}_tb" "$@") > "$out/$name/run.log" 2>&1
    status=$?
    grep -v "^- " "$out/$name/run.log"
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/$name/run.log"; then
        grep -q "^BENCH FAIL" "$out/$name/run.log" || echo "BENCH FAIL: $name bench stopped early"
        return 1
    fi
    return 0
}

result=0
case $bench_set in
    reenc)  run_bench reenc "$reenc_files" "$@" || result=1 ;;
    interp) run_bench interp "$interp_files" "$@" || result=1 ;;
    all)
        run_bench reenc "$reenc_files" "$@" || result=1
        run_bench interp "$interp_files" "$@" || result=1
        ;;
    *)
        echo "usage: tb/unit/run.sh [reenc|interp|all] [+plusarg ...]"
        exit 2
        ;;
esac
exit $result
