#!/usr/bin/env bash
# Four-state reset check on the RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${RESET_XCHECK_DIR:-$root/build/reset_xcheck}
time_limit=${RESET_XCHECK_SECONDS:-120}

fail() {
    echo "reset_xcheck: FAIL ($1)"
    exit 1
}

mkdir -p "$work"
cd "$root"

# Collect the sources
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
for file in "${rtl[@]}" tb/models/fakeregfile_128x64.v scripts/icg_model.v scripts/reset_xcheck.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# Icarus rejects the edge-sensitive path in the specify block of the
# platform's SRAM models, so the block is dropped from a copy. It holds only
# zero delays and timing checks.
models=()
for macro in fakeram_256x64 fakeram_256x128; do
    source_model=$flow_home/platforms/asap7/verilog/$macro.v
    [ -f "$source_model" ] || fail "missing $source_model"
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$source_model" > "$work/$macro.v"
    models+=("$work/$macro.v")
done

# Compile
echo "reset_xcheck: compiling ${#rtl[@]} RTL files with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck \
    "${rtl[@]}" "${models[@]}" tb/models/fakeregfile_128x64.v scripts/icg_model.v \
    scripts/reset_xcheck.sv > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    fail "compilation, see $work/compile.log"
fi

# Icarus notes that some always_comb blocks are sensitive to whole vectors,
# which only adds evaluations, so the notes are counted rather than shown.
notes=$(grep -c 'sorry: constant selects' "$work/compile.log" || true)
grep -v 'sorry: constant selects' "$work/compile.log" || true
echo "reset_xcheck: compiled, $notes sensitivity notes in $work/compile.log"

# Simulate
echo "reset_xcheck: simulating, log in $work/simulation.log"
status=0
timeout "$time_limit" vvp -n "$work/reset_xcheck.vvp" 2>&1 | tee "$work/simulation.log" || status=$?
[ "$status" -ne 124 ] || fail "simulation ran past $time_limit s"
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q '^reset_xcheck: PASS' "$work/simulation.log" || fail "no PASS line from the simulation"
