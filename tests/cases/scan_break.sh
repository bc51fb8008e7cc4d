#!/usr/bin/env bash
# Scan flush on a netlist with one chain broken

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_BREAK_DIR:-$root/build/scan_break}

fail() {
    echo "scan_break: FAIL ($1)"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: tests/cases/scan_break.sh NETLIST.v [SI|SE]"
[ -f "$1" ] || fail "missing netlist $1"
pin=${2:-SI}
mkdir -p "$work"

# Break the chain of the middle scan flop
python3 "$root/tests/cases/scan_break.py" "$1" "$work/broken.v" --pin "$pin" || fail "netlist not written"

# The flush must fail on exactly that chain, and not for want of a tool or file
echo "scan_break: running the flush, which must fail on one chain"
status=0
SCAN_FLUSH_DIR=$work/flush "$root/scripts/scan_flush.sh" "$work/broken.v" | tee "$work/flush.log" || status=$?
[ "$status" -ne 0 ] || fail "the flush passed"
grep -Eq '^scan_flush: FAIL \(1 of 16 chains failed, [1-9][0-9]* structural errors\)' "$work/flush.log" \
    || fail "the flush did not fail on exactly one chain with structural errors"
grep -Eq '  FAIL \(.*(wrong bits|X at scan_out)' "$work/flush.log" \
    || fail "the simulation showed no wrong bits on the broken chain"
echo "scan_break: PASS (the flush found the broken chain)"
