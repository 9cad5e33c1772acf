#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# output_mutants.sh  Output bench against mutants of the indicator
# -----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/output_mutants
original=$root/rtl/rsdec_output.sv

# Each mutant is one sed expression on a copy of the output stage. The first
# two change the indicator's gate, the others the load and reset of its flag.
mutants=(
    "or_to_xor|s/queue\[0\]\.value\[7\] | (queue\[0\]\.fail \& after_start)/queue[0].value[7] ^ (queue[0].fail \& after_start)/"
    "first_byte|s/(queue\[0\]\.fail \& after_start)/(queue[0].fail \& queue[0].start)/"
    "load_every_cycle|/after_start <= 1'b0;/,/after_start <= queue/s/end else if (send) begin/end else begin/"
    "no_reset_clear|s/after_start <= 1'b0;/after_start <= after_start;/"
)

mkdir -p "$work"

# The unchanged copy must pass, or a failing mutant proves nothing.
mkdir -p "$work/original"
cp "$original" "$work/original/rsdec_output.sv"
if ! OUTPUT_RTL=$work/original/rsdec_output.sv OUTPUT_BUILD=$work/original \
        "$root/tb/unit/run_output.sh" > "$work/original/bench.log" 2>&1; then
    tail -5 "$work/original/bench.log"
    echo "MUTANTS FAIL: the bench does not pass on the unchanged copy"
    exit 1
fi
echo "original          passes"

failed=0
for entry in "${mutants[@]}"; do
    name=${entry%%|*}
    expression=${entry#*|}
    folder=$work/$name
    mkdir -p "$folder"
    sed "$expression" "$original" > "$folder/rsdec_output.sv"
    changed=$(diff "$original" "$folder/rsdec_output.sv" | grep -c "^>")
    if [[ $changed -ne 1 ]]; then
        echo "MUTANTS FAIL: $name changes $changed lines, expected 1"
        failed=1
        continue
    fi

    OUTPUT_RTL=$folder/rsdec_output.sv OUTPUT_BUILD=$folder \
        "$root/tb/unit/run_output.sh" > "$folder/bench.log" 2>&1
    status=$?
    first=$(grep -m1 "^MISMATCH.*out_byte" "$folder/bench.log")
    if [[ $status -eq 0 ]]; then
        echo "MUTANTS FAIL: $name survives (see $folder/bench.log)"
        failed=1
    elif [[ -z $first ]]; then
        echo "MUTANTS FAIL: $name fails with no out_byte mismatch (see $folder/bench.log)"
        failed=1
    else
        printf "%-17s caught: %s\n" "$name" "$first"
    fi
done

if [[ $failed -eq 0 ]]; then
    echo "MUTANTS PASS"
else
    echo "MUTANTS FAIL"
    exit 1
fi
