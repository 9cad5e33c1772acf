#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Core reset bench on both designs and start states
# -----------------------------------------------------------------------------
#
# tb/reset/run.sh [-o OUT] [-r RTL] [-d DESIGNS] [-s STATES] [-j JOBS]
#
#   -o OUT      build and log folder, build/reset by default
#   -r RTL      folder of changed copies of design sources, each taking the
#               place of the source with its name
#   -d DESIGNS  design descriptions in designs/, "rsdec rsdec_sym1024" by default
#   -s STATES   start states, "x zero one random:5 random:11" by default
#   -j JOBS     runs at once, one thread each, 4 by default

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/reset
rtl=""
designs="rsdec rsdec_sym1024"

# Seed 11 starts with a bank flag set, the synchronized core reset already low
# and the flag's load terms low, so only the clock gate's reset term lets the
# first reset clear the flag.
states="x zero one random:5 random:11"
jobs=4
timeout_s=300

while getopts "o:r:d:s:j:" option; do
    case $option in
        o) out=$OPTARG ;;
        r) rtl=$OPTARG ;;
        d) designs=$OPTARG ;;
        s) states=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) echo "BENCH FAIL: unknown option"; exit 1 ;;
    esac
done

if [ -z "${PDK_ROOT:-}" ]; then
    echo "BENCH FAIL: PDK_ROOT is not set, the macro and cell models are missing"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tb/reset/bank_reset_tb.sv
mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ -n "$rtl" ]; then
    if [ ! -d "$rtl" ]; then
        echo "BENCH FAIL: no folder $rtl"
        exit 1
    fi
    rtl=$(cd "$rtl" && pwd)
fi

# =============================================================================
# File lists
# =============================================================================

field() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join($2))" "$1"
}

# Defines, sources with their copies in place, macro models after their core's,
# the bench, and the cell libraries
write_list() {
    local design=$1
    local list=$2
    local sources source name copy

    sources=$(field "$design" "d['files']") || return 1
    : > "$list"
    for define in $(field "$design" "d.get('defines', [])"); do
        echo "+define+$define" >> "$list"
    done
    for source in $sources; do
        echo "$root/$source" >> "$list"
    done
    if [ -n "$rtl" ]; then
        for copy in "$rtl"/*.sv; do
            [ -e "$copy" ] || continue
            name=$(basename "$copy")
            if ! grep -q "/$name\$" "$list"; then
                echo "BENCH FAIL: $name in $rtl is not a source of $(basename "$design")"
                return 1
            fi
            sed -i "s|^.*/${name//./\\.}\$|$copy|" "$list"
        done
    fi
    for macro in $(field "$design" "d['macros']"); do
        case $macro in
            RM_IHPSG13_1P_*) echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
            RM_IHPSG13_2P_*) echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
        esac
        echo "$sram/$macro.v"
    done | awk '!seen[$0]++' >> "$list"
    echo "$bench" >> "$list"
    echo "-v $cells/sg13g2_stdcell.v" >> "$list"
    echo "-v $cells/sg13g2_udp.v" >> "$list"

    while read -r entry; do
        entry=${entry#-v }
        case $entry in
            +define+*) ;;
            *) if [ ! -f "$entry" ]; then
                   echo "BENCH FAIL: $entry is missing"
                   return 1
               fi ;;
        esac
    done < "$list"
}

# =============================================================================
# Runs
# =============================================================================

# One run: the simulator's exit, the verdict line and the time go to files
# beside its log.
run_one() {
    local list=$1
    local name=$2
    local state=$3
    local log=$out/$name.log
    local start finish status

    start=$(date +%s.%N)
    SIM_THREADS=1 timeout "$timeout_s" "$root/tools/reset_sim.sh" "$list" bank_reset_tb rsdec "$state" "$log"
    status=$?
    finish=$(date +%s.%N)
    echo "$status" > "$out/$name.status"
    awk -v from="$start" -v to="$finish" 'BEGIN { printf "%.1f\n", to - from }' > "$out/$name.time"
}

names=()
for design in $designs; do
    description=$root/designs/$design.json
    list=$out/$design.f
    if [ ! -f "$description" ] || ! write_list "$description" "$list"; then
        [ -f "$description" ] || echo "BENCH FAIL: no design description $description"
        exit 1
    fi
    for state in $states; do
        name=$design.${state/:/_}
        names+=("$name|$design|$state")
        rm -f "$out/$name.log" "$out/$name.status" "$out/$name.time"
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$list" "$name" "$state" &
    done
done
wait

# =============================================================================
# Verdicts
# =============================================================================

failed=0
for entry in "${names[@]}"; do
    IFS='|' read -r name design state <<< "$entry"
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2> /dev/null || echo "none")
    seconds=$(cat "$out/$name.time" 2> /dev/null || echo "-")
    last=$(grep "^BENCH" "$log" 2> /dev/null | tail -1)
    first=$(grep -m1 "^BENCH FAIL" "$log" 2> /dev/null)
    figures=$(grep "^run: [0-9]* resets" "$log" 2> /dev/null | sed 's/^run: //')

    verdict=pass
    if [ "$status" = "124" ]; then
        verdict=FAIL
        first="BENCH FAIL: no verdict after $timeout_s s"
    elif [ "$status" != "0" ] || [ "$last" != "BENCH PASS" ] || [ -n "$first" ]; then
        verdict=FAIL
        [ -z "$first" ] && first="BENCH FAIL: exit status $status, no verdict line"
    fi
    printf "%-15s %-10s %-5s %6s s  %s\n" "$design" "$state" "$verdict" "$seconds" "$figures"
    if [ $verdict = FAIL ]; then
        echo "    $first"
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
    exit 1
fi
