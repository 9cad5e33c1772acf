#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_mutants.sh  Reset bench against mutants of the bank flag reset
# -----------------------------------------------------------------------------
#
# tb/reset/reset_mutants.sh [OUT]   from any folder, OUT is build/reset_mutants by default

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/reset_mutants}

# Each mutant is a file of rtl/, the start states it runs from, the number of
# runs that must fail, the first line of a failing run in two states and in
# four, the line that the four-state run must show (none if that run is not
# judged), and one sed expression on a copy of the file. The first mutant drops the
# reset of both bank flags, so a flag that is set when the core reset comes
# survives it. The second resets bank 0's flag alone. The third takes the
# reset term out of the flags' clock gate, which only matters for a first
# reset in which the synchronized reset never falls, with a flag set at
# power-up: of the default start states, only seed 11 starts so.
mutants=(
    "no_reset|rsdec_interp.sv|x zero one random:5 random:11|10|before any codeword was sent|of a codeword on channel [0-9]+ not taken|too little traffic reached the outputs|s/^\( *\)bank_full <= 2'b00;$/\1;/"
    "bank_0_only|rsdec_interp.sv|x zero one random:5 random:11|10|codeword out on channel [0-9]+, expected channel|of 4 codewords out after the release|too little traffic reached the outputs|s/^\( *\)bank_full <= 2'b00;$/\1bank_full[0] <= 1'b0;/"
    "gate_reset_term|rsdec_interp.sv|random:11|2|before any codeword was sent|before any codeword was sent|none|s/^\( *\.enable *(last_write | bank_release\[0\] | bank_release\[1\]\) | ~rst_n),$/\1),/"
)

mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$(date +%s)

# The unchanged RTL must pass both benches, or a failing mutant proves nothing.
if ! "$root/tb/reset/run.sh" -o "$work/original" > "$work/original.log" 2>&1; then
    tail -12 "$work/original.log"
    echo "MUTANTS FAIL: the reset bench does not pass on the unchanged RTL"
    exit 1
fi
if ! (cd "$root" && python3 scripts/four_state.py --out "$work/original/four_state") > "$work/original_four_state.log" 2>&1; then
    tail -5 "$work/original_four_state.log"
    echo "MUTANTS FAIL: the four-state run does not pass on the unchanged RTL"
    exit 1
fi
echo "original          passes both"

failed=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file states count two_state four_state overall expression <<< "$entry"
    folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    sed "$expression" "$root/rtl/$file" > "$folder/rtl/$file"
    changed=$(diff "$root/rtl/$file" "$folder/rtl/$file" | grep -c "^>")
    if [[ $changed -ne 1 ]]; then
        echo "MUTANTS FAIL: $name changes $changed lines, expected 1"
        failed=1
        continue
    fi

    # Reset bench: enough failing runs, each with its expected first line
    "$root/tb/reset/run.sh" -o "$folder" -r "$folder/rtl" -s "$states" > "$folder/bench.log" 2>&1
    status=$?
    failures=$(grep -c "^    BENCH FAIL" "$folder/bench.log")
    unexpected=$(grep "^    BENCH FAIL" "$folder/bench.log" | grep -v -E "$two_state|$four_state" | head -1)
    if [[ $status -eq 0 || $failures -lt $count ]]; then
        echo "MUTANTS FAIL: $name fails $failures runs of the reset bench, expected $count (see $folder/bench.log)"
        failed=1
    elif [[ -n $unexpected ]]; then
        echo "MUTANTS FAIL: $name fails with an unexpected line:$unexpected (see $folder/bench.log)"
        failed=1
    else
        printf "%-17s caught in %d runs: %s\n" "$name" "$failures" \
            "$(grep -m1 "^    BENCH FAIL" "$folder/bench.log" | sed 's/^ *//')"
    fi

    # Four-state run of the RTL
    (cd "$root" && python3 scripts/four_state.py --substitute "rtl/$file=$folder/rtl/$file" \
        --out "$folder/four_state") > "$folder/four_state.log" 2>&1
    status=$?
    if [[ $overall == none ]]; then
        printf "%-17s four-state run %s, not judged\n" "$name" "$([[ $status -eq 0 ]] && echo passes || echo fails)"
    elif [[ $status -eq 0 ]] || ! grep -q -E "$overall" "$folder/four_state.log"; then
        echo "MUTANTS FAIL: $name survives the four-state run or fails it otherwise (see $folder/four_state.log)"
        failed=1
    else
        printf "%-17s caught by the four-state run: %s\n" "$name" \
            "$(grep -m1 -E "$overall" "$folder/four_state.log" | sed 's/^rtl: //')"
    fi
done

echo "mutants took $(( $(date +%s) - start )) s"
if [[ $failed -eq 0 ]]; then
    echo "MUTANTS PASS"
else
    echo "MUTANTS FAIL"
    exit 1
fi
