#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ring_mutants.sh  Ring bench against mutants of the rare branches
# -----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/ring_mutants

# Each mutant is a file of rtl/, the line its bench failure must match, and
# one sed expression on a copy of that file. The first six take away a branch
# of the counter update that the top-level bench never reaches: the
# back-to-back update of one channel, a clear in the update's cycle and the
# saturation. The next two change what the ring node does while the
# acknowledge of an earlier request is still high: a request raised at once,
# and a dropped request left without its response. The last four let a
# frame's first byte fill a field, since the byte count there still holds the
# previous frame's count.
mutants=(
    "follow_corrected|rsdec_regs.sv|^CHECK FAIL.*counter 0x16 is|s/selected_corrected <= follows ? corrected_next : /selected_corrected <= /"
    "follow_failed|rsdec_regs.sv|^CHECK FAIL.*counter 0x26 is|s/selected_failed    <= follows ? failed_next : /selected_failed    <= /"
    "clear_corrected|rsdec_regs.sv|^CHECK FAIL.*counter 0x16 is|s/assign corrected_next = corrected_cleared ? 16'd0 : /assign corrected_next = /"
    "clear_failed|rsdec_regs.sv|^CHECK FAIL.*counter 0x26 is|s/assign failed_next    = failed_cleared ? 16'd0 : /assign failed_next    = /"
    "saturate_corrected|rsdec_regs.sv|^CHECK FAIL.*CORRECTED\[11\] saturates|s/(corrected_sum\[16\] ? 16'hffff : corrected_sum\[15:0\])/corrected_sum[15:0]/"
    "saturate_failed|rsdec_regs.sv|^CHECK FAIL.*FAILED\[11\] saturates|s/(failed_sum\[16\] ? 16'hffff : failed_sum\[15:0\])/failed_sum[15:0]/"
    "wait_ignores_ack|rsdec_ring.sv|^CHECK FAIL.*slow core clock|s/end else if (!acknowledge) begin/end else begin/"
    "drop_to_idle|rsdec_ring.sv|^CHECK FAIL.*response to access at 0x0b arrives|s/^\( *\)if (!acknowledge) begin/\1state <= ACCESS_IDLE; if (!acknowledge) begin/"
    "first_command|rsdec_ring.sv|^CHECK FAIL.*command field held at a first byte|s/!first_byte \&\& length == 3'd1/length == 3'd1/"
    "first_address|rsdec_ring.sv|^CHECK FAIL.*after a 2-byte frame: register address|s/!first_byte \&\& length == 3'd2/length == 3'd2/"
    "first_data_high|rsdec_ring.sv|^CHECK FAIL.*data bits 15:8 held at a first byte|s/!first_byte \&\& length == 3'd3/length == 3'd3/"
    "first_data_low|rsdec_ring.sv|^CHECK FAIL.*data bits 7:0 held at a first byte|s/!first_byte \&\& length == 3'd4/length == 3'd4/"
)

mkdir -p "$work"

# The unchanged RTL must pass, or a failing mutant proves nothing.
if ! RING_BUILD=$work/original "$root/tb/unit/run_ring.sh" > "$work/original.log" 2>&1; then
    tail -5 "$work/original.log"
    echo "MUTANTS FAIL: the bench does not pass on the unchanged RTL"
    exit 1
fi
echo "original            passes"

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

    RING_RTL=$folder/rtl RING_BUILD=$folder "$root/tb/unit/run_ring.sh" > "$folder/bench.log" 2>&1
    status=$?
    first=$(grep -m1 -E "$expected" "$folder/bench.log")
    if [[ $status -eq 0 ]]; then
        echo "MUTANTS FAIL: $name survives (see $folder/bench.log)"
        failed=1
    elif [[ -z $first ]]; then
        echo "MUTANTS FAIL: $name fails with no line matching '$expected' (see $folder/bench.log)"
        failed=1
    else
        printf "%-19s caught: %s\n" "$name" "$first"
    fi
done

if [[ $failed -eq 0 ]]; then
    echo "MUTANTS PASS"
else
    echo "MUTANTS FAIL"
    exit 1
fi
