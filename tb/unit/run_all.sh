#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_all.sh  Runs every unit bench and the schedule monitor
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
logs=$root/build/unit/all
mkdir -p "$logs"

benches=(
    "reenc     tb/unit/run.sh reenc"
    "engine    tb/unit/run.sh interp"
    "search    tb/unit/run_search.sh"
    "ring      tb/unit/run_ring.sh"
    "schedule  tb/unit/run_schedule.sh"
    "output    tb/unit/run_output.sh"
    "store     tb/unit/run_sym_store.sh"
)

# A bench passes only when its script exits 0 and its last line says so.
failed=0
for entry in "${benches[@]}"; do
    read -r name command <<< "$entry"
    log=$logs/$name.log
    begin=$SECONDS
    # shellcheck disable=SC2086
    (cd "$root" && $command) > "$log" 2>&1
    status=$?
    last=$(tail -1 "$log")
    if [[ $status -eq 0 && $last == "BENCH PASS" ]]; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    printf "%-4s  %-8s  %4d s  %s\n" "$verdict" "$name" $((SECONDS - begin)) "$log"
done

exit $failed
