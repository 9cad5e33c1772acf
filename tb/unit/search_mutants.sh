#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# search_mutants.sh  Root search bench against mutants of the unit
# -----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/search_mutants

# Each mutant is a file of rtl/, the line its bench failure must match, and
# one sed expression on a copy of that file. The first clears bit 12 of the
# locator's y_second register, which only a root at tree position 1 shows.
# The second ends a load while the last leaf's data still arrive, which moves
# only the start of a scan whose load ran past its slot. The last two change
# the ages that the scan schedule's assertions read, for a bank held full past
# 254 cycles: the age wraps instead of stopping at 255, and a load that ends
# that late restarts the set's age at 0.
mutants=(
    "tree_y_second_12|rsdec_search_locator.sv|^ERROR result .* res_value|s/tree_y_second <= load_tree_y_second;/tree_y_second <= load_tree_y_second \& ~32'h0000_1000;/"
    "read_done_early|rsdec_search.sv|^ERROR scan .* started in cycle|s/!search_rd_req \&\& !arrive_valid \&\& !passed_valid/!search_rd_req \&\& !passed_valid/"
    "bank_age_wraps|rsdec_search.sv|Assertion failed in search_tb.u_dut.scan_not_early|s/end else if (bank_age\[b\] != 8'hff) begin/end else begin/"
    "late_age_zero|rsdec_search.sv|Assertion failed in search_tb.u_dut.scan_not_early|s/shadow_age <= 8'hff;/shadow_age <= 8'h00;/"
)

mkdir -p "$work"

# The unchanged RTL must pass, or a failing mutant proves nothing.
if ! SEARCH_BUILD=$work/original "$root/tb/unit/run_search.sh" > "$work/original.log" 2>&1; then
    tail -5 "$work/original.log"
    echo "MUTANTS FAIL: the bench does not pass on the unchanged RTL"
    exit 1
fi
echo "original          passes"

failed=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file expected expression <<< "$entry"
    folder=$work/$name
    mkdir -p "$folder/rtl"
    sed "$expression" "$root/rtl/$file" > "$folder/rtl/$file"
    changed=$(diff "$root/rtl/$file" "$folder/rtl/$file" | grep -c "^>")
    if [[ $changed -ne 1 ]]; then
        echo "MUTANTS FAIL: $name changes $changed lines, expected 1"
        failed=1
        continue
    fi

    SEARCH_RTL=$folder/rtl SEARCH_BUILD=$folder "$root/tb/unit/run_search.sh" > "$folder/bench.log" 2>&1
    status=$?
    first=$(grep -m1 -E "$expected" "$folder/bench.log")
    if [[ $status -eq 0 ]]; then
        echo "MUTANTS FAIL: $name survives (see $folder/bench.log)"
        failed=1
    elif [[ -z $first ]]; then
        echo "MUTANTS FAIL: $name fails with no line matching '$expected' (see $folder/bench.log)"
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
