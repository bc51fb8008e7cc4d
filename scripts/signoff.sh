#!/usr/bin/env bash
# Sign-off of the final layout: the signoff command and the own checks

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=${RESULTS:-build/flow/results/asap7/defect_screen/eco}
logs=build/signoff_logs
cores=${SIGNOFF_CORES:-8}
mkdir -p "$logs"
failed=()

# Run one check, keep its log and leave its status in a file
check() {
    local name=$1
    shift
    echo "signoff.sh: running $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo passed > "$logs/$name.status"
        echo "signoff.sh: $name passed"
    else
        echo failed > "$logs/$name.status"
        echo "signoff.sh: $name FAILED (log $logs/$name.log)"
    fi
    tail -n 4 "$logs/$name.log" | sed "s/^/  $name: /"
}

# Check that the final files exist
for file in 6_final.odb 6_final.gds 6_final.v; do
    [ -f "$results/$file" ] || { echo "signoff.sh: FAIL (missing $results/$file)"; exit 1; }
done

# Run the signoff command, which must give SIGNOFF PASS. With no recorded
# figures yet there is nothing for its record check to compare, so that
# first run writes runs/signoff.csv, which is then committed.
record=()
if [ ! -f runs/signoff.csv ] || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
    echo "signoff.sh: the signoff command writes runs/signoff.csv in this run"
fi
signoff_run() {
    signoff run signoff/defect_screen.toml -j "$cores" --out build/signoff/defect_screen "${record[@]}"
    tail -n 1 "$logs/signoff.log" | grep -q "^SIGNOFF PASS"
}
# Run the checks that the command does not make alongside it, one after
# another, since each needs only one or two threads
rm -f "$logs"/*.status
names=(signoff rule_check lef_tracks clock_check scan_flush slvt_share utilization reset_xcheck reset_random)
(
    check rule_check env ODB_FILE="$results/6_final.odb" openroad -exit -no_splash scripts/rule_check.tcl
    check lef_tracks env ODB_FILE="$results/6_final.odb" LEF_FILE="${VIEWS_DIR:-build/views}/defect_screen.lef" \
        openroad -exit -no_splash scripts/lef_tracks.tcl
    check clock_check scripts/clock_check.sh "$results/6_final.odb"
    check scan_flush scripts/scan_flush.sh "$results/6_final.v" "$results/6_final.odb"
    check slvt_share env ODB_FILE="$results/6_final.odb" openroad -exit -no_splash scripts/slvt_share.tcl
    check utilization env ODB_FILE="$results/6_final.odb" openroad -exit -no_splash scripts/utilization.tcl
    check reset_xcheck scripts/reset_xcheck.sh
    check reset_random scripts/reset_random.sh
) &
own=$!
check signoff signoff_run
wait $own

# Report the outcome. A check without a status file did not finish.
for name in "${names[@]}"; do
    if [ "$(cat "$logs/$name.status" 2>/dev/null)" != passed ]; then
        failed+=("$name")
    fi
done
if [ ${#failed[@]} -eq 0 ]; then
    echo "signoff.sh: every check passed"
    exit 0
fi
echo "signoff.sh: ${#failed[@]} failed: ${failed[*]}"
exit 1
