#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sym_store_mutants.sh  Symbol store bench against mutants of the store
# -----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/sym_store_mutants
original=$root/rtl/kit/ihp/sym1024/rsdec_sym_store.sv
file=$(basename "$original")

# Each mutant is a name, the number of lines it changes, the line its bench
# failure must match and one sed line on a copy of the store. The slot
# mutants and the lane mutants must show as wrong words on the read lane.
# The store that writes in the request cycle gives the same words at the
# ports, because no read may come in the cycle after a write and the kit's
# model reads the old word when both ports meet. The macro pins show it, and
# so does the store's own assertion when a slot is read in its write cycle.
lane='^CHECK FAIL.*on lane'
mutants=(
    "write_slot_swapped|1|$lane|s/assign write_slot = {wr_en\[3\] | wr_en\[2\], wr_en\[3\] | wr_en\[1\]};/assign write_slot = {wr_en[3] | wr_en[1], wr_en[3] | wr_en[2]};/"
    "write_slot_stuck|1|$lane|s/assign write_slot = {wr_en\[3\] | wr_en\[2\], /assign write_slot = {1'b1, /"
    "read_slot_stuck|1|$lane|s/assign read_slot  = {rd_en\[3\] | rd_en\[2\], rd_en\[3\] | rd_en\[1\]}/assign read_slot  = {rd_en[3] | rd_en[2], 1'b0}/"
    "read_slot_from_write|1|$lane|s/assign read_slot  = {rd_en\[3\] | rd_en\[2\], rd_en\[3\] | rd_en\[1\]}/assign read_slot  = {wr_en[3] | wr_en[2], wr_en[3] | wr_en[1]}/"
    "lane_bytes_swapped|1|$lane|s/assign rd_data = {4{read_data}};/assign rd_data = {{2{read_data}}, read_data[7:0], read_data[15:8], read_data};/"
    "lane_zero|1|$lane|s/assign rd_data = {4{read_data}};/assign rd_data = {16'd0, {3{read_data}}};/"
    "write_gate_on_read|1|$lane|s/\.enable      (|wr_en),/.enable      (|rd_en),/"
    "write_straight|2|Assertion failed.*read and written|s/always_ff @(posedge write_clk) begin/always_comb begin/;s/assign write_enable = write_pending \& ~scan_en;/assign write_enable = |wr_en \& ~scan_en;/"
    "write_in_scan|1|^CHECK FAIL.*macro port A enabled|s/assign write_enable = write_pending \& ~scan_en;/assign write_enable = write_pending;/"
    "read_in_scan|1|^CHECK FAIL.*macro port B enabled|s/assign read_enable  = |rd_en \& ~scan_en;/assign read_enable  = |rd_en;/"
)

mkdir -p "$work"

# The unchanged copy must pass, or a failing mutant proves nothing.
mkdir -p "$work/original"
cp "$original" "$work/original/$file"
if ! SYM_STORE_RTL=$work/original/$file SYM_STORE_BUILD=$work/original \
        "$root/tb/unit/run_sym_store.sh" > "$work/original/bench.log" 2>&1; then
    tail -5 "$work/original/bench.log"
    echo "MUTANTS FAIL: the bench does not pass on the unchanged copy"
    exit 1
fi
echo "original              passes"

failed=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name lines expected expression <<< "$entry"
    folder=$work/$name
    mkdir -p "$folder"
    sed "$expression" "$original" > "$folder/$file"
    changed=$(diff "$original" "$folder/$file" | grep -c "^>")
    if [[ $changed -ne $lines ]]; then
        echo "MUTANTS FAIL: $name changes $changed lines, expected $lines"
        failed=1
        continue
    fi

    SYM_STORE_RTL=$folder/$file SYM_STORE_BUILD=$folder \
        "$root/tb/unit/run_sym_store.sh" > "$folder/bench.log" 2>&1
    status=$?
    first=$(grep -m1 -E "$expected" "$folder/bench.log")
    lane_failures=$(grep -c -E "$lane" "$folder/bench.log")
    pin_failures=$(grep -c "^CHECK FAIL.*macro port" "$folder/bench.log")
    if [[ $status -eq 0 ]]; then
        echo "MUTANTS FAIL: $name survives (see $folder/bench.log)"
        failed=1
    elif [[ -z $first ]]; then
        echo "MUTANTS FAIL: $name fails with no line matching '$expected' (see $folder/bench.log)"
        failed=1
    else
        printf "%-21s caught (%3d lane, %3d pin lines): %s\n" "$name" "$lane_failures" "$pin_failures" "$first"
    fi
done

# -----------------------------------------------------------------------------
# Store assertions: the collision and enable runs pass only when the store
# reports them, and the collision run must fail on a store whose same-address
# assertion never fires.
# -----------------------------------------------------------------------------

for target in collision enables; do
    if SYM_STORE_RTL=$work/original/$file SYM_STORE_BUILD=$work/original \
            "$root/tb/unit/run_sym_store.sh" "$target" > "$work/original/$target.log" 2>&1; then
        printf "%-21s reported: %s\n" "$target" "$(grep -m1 "Assertion failed" "$work/original/$target.log")"
    else
        tail -5 "$work/original/$target.log"
        echo "MUTANTS FAIL: the store does not report the $target run"
        failed=1
    fi
done

folder=$work/no_collision_assertion
mkdir -p "$folder"
sed "s/write_enable \&\& read_enable |-> write_address != read_address;/write_enable \&\& read_enable |-> 1'b1;/" \
    "$original" > "$folder/$file"
if [[ $(diff "$original" "$folder/$file" | grep -c "^>") -ne 1 ]]; then
    echo "MUTANTS FAIL: no_collision_assertion does not change the property"
    failed=1
elif SYM_STORE_RTL=$folder/$file SYM_STORE_BUILD=$folder \
        "$root/tb/unit/run_sym_store.sh" collision > "$folder/bench.log" 2>&1; then
    echo "MUTANTS FAIL: the collision run passes on a store without its assertion"
    failed=1
else
    printf "%-21s caught: %s\n" "no_collision_assertion" "$(grep -m1 "BENCH FAIL" "$folder/bench.log")"
fi

if [[ $failed -eq 0 ]]; then
    echo "MUTANTS PASS"
else
    echo "MUTANTS FAIL"
    exit 1
fi
