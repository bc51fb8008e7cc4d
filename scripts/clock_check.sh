#!/usr/bin/env bash
# Clock insertion and skew at both corners and modes

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-}
work=${CLOCK_CHECK_DIR:-$root/build/clock_check}
time_limit=${CLOCK_CHECK_SECONDS:-1800}
threads=${CLOCK_CHECK_THREADS:-2}

fail() {
    echo "clock_check: FAIL ($1)"
    exit 1
}

# Check the inputs
[ -n "$odb" ] || fail "usage: $0 DATABASE.odb"
[ -r "$odb" ] || fail "$odb is not readable"
command -v openroad > /dev/null || fail "openroad not found"
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
mkdir -p "$work" || fail "can't create $work"

# Run one session per corner and mode, because a session with both corners
# loaded mixes their latencies
results=()
failed=0
for corner in slow fast; do
    for mode in func shift; do
        log=$work/${corner}_$mode.log
        echo "clock_check: $corner $mode, log in $log"
        start=$SECONDS
        : > "$log"
        ODB_FILE=$odb CORNER=$corner MODE=$mode CLOCK_CHECK_DIR=$work \
            timeout "$time_limit" openroad -threads "$threads" -exit -no_splash \
            "$root/scripts/clock_check.tcl" > "$log" 2>&1 &
        session=$!
        tail -n +1 --pid=$session -f "$log" | grep --line-buffered -E '^(clock_check:|Error|\[ERROR)'
        wait $session
        status=$?
        if [ "$status" -eq 124 ]; then
            verdict="FAIL (ran past $time_limit s)"
        elif [ "$status" -ne 0 ]; then
            verdict="FAIL (exit status $status)"
        elif ! grep -q "^clock_check: PASS $corner $mode\$" "$log"; then
            verdict="FAIL (no PASS line)"
        else
            verdict=PASS
        fi
        [ "$verdict" = PASS ] || failed=$((failed + 1))
        results+=("$corner $mode: $verdict in $((SECONDS - start)) s")
    done
done

# Sum up
for line in "${results[@]}"; do
    echo "clock_check: $line"
done
[ "$failed" -eq 0 ] || fail "$failed of ${#results[@]} runs failed"
echo "clock_check: PASS"
