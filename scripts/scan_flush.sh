#!/usr/bin/env bash
# Scan shift through every chain of a netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${SCAN_FLUSH_DIR:-$root/build/scan_flush}
time_limit=${SCAN_FLUSH_SECONDS:-900}
seed=${SCAN_FLUSH_SEED:-2545f491}

fail() {
    echo "scan_flush: FAIL ($1)"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/scan_flush.sh NETLIST.v [ODB]"
netlist=$(realpath -e "$1" 2> /dev/null) || fail "missing netlist $1"
database=""
if [ $# -eq 2 ]; then
    database=$(realpath -e "$2" 2> /dev/null) || fail "missing database $2"
fi
mkdir -p "$work"
cd "$root"

# Collect the tools and models
tools=(iverilog vvp python3)
[ -z "$database" ] || tools+=(openroad)
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
stdcell=$flow_home/platforms/asap7/verilog/stdcell
models=()
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    [ -f "$stdcell/$file" ] || fail "missing $stdcell/$file"
    models+=("$stdcell/$file")
done
for file in scripts/icg_model.v tb/models/fakeregfile_128x64.v scripts/scan_flush_tb.sv \
    scripts/scan_flush.py; do
    [ -f "$file" ] || fail "missing $file"
done
models+=(scripts/icg_model.v tb/models/fakeregfile_128x64.v)

# Icarus rejects the edge-sensitive path in the specify block of the
# platform's SRAM models, so the block is dropped from a copy. It holds only
# zero delays and timing checks.
for macro in fakeram_256x64 fakeram_256x128; do
    source_model=$flow_home/platforms/asap7/verilog/$macro.v
    [ -f "$source_model" ] || fail "missing $source_model"
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$source_model" > "$work/$macro.v"
    models+=("$work/$macro.v")
done

# Trace the chains in the netlist
start=$SECONDS
python3 scripts/scan_flush.py prepare "$netlist" --models "${models[@]}" \
    --simulation "$work/netlist.v" --ports "$work/scan_flush_ports.svh" --chains "$work/chains.json" \
    || fail "netlist not traced"
longest=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["longest"])' "$work/chains.json")
cycles=$((2 * longest + 64))

# Trace the chains in the database as well
compare_options=()
if [ -n "$database" ]; then
    if ! SCAN_ODB=$database SCAN_CHAINS=$work/database_chains.txt \
        openroad -exit -no_splash -threads 1 scripts/scan_chains.tcl 2>&1 | tee "$work/database.log"; then
        fail "openroad on $database"
    fi
    grep -q '^scan_chains: [0-9]* scan flops' "$work/database.log" || fail "database not traced"
    compare_options=(--database "$work/database_chains.txt")
fi

# Compile the netlist and models
echo "scan_flush: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb -I "$work" \
    scripts/scan_flush_tb.sv "$work/netlist.v" "${models[@]}" > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    fail "compilation, see $work/compile.log"
fi

# Icarus before version 13 leaves the delayed data and clock of the kit's
# timing checks undriven, so every flop would stay unknown.
if grep -q 'delayed signal .* will not be driven' "$work/compile.log"; then
    fail "this Icarus does not drive the delayed signals of the cell models, see $work/compile.log"
fi

# The kit's sequential cells carry ifnone edge paths in their specify blocks,
# which Icarus skips with a note. They hold only zero delays.
notes=$(grep -c 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" || true)
others=$(grep -vc 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" || true)
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -n 5 || true
echo "scan_flush: compiled at $((SECONDS - start)) s, $notes specify notes and $others other lines" \
    "in $work/compile.log"

# Shift the pattern
echo "scan_flush: simulating $cycles cycles, log in $work/simulation.log"
rm -f "$work/samples.txt"
status=0
timeout "$time_limit" vvp -n "$work/scan_flush.vvp" +cycles="$cycles" +seed="$seed" \
    +samples="$work/samples.txt" > "$work/simulation.log" 2>&1 &
simulation=$!
tail -n +1 -f --pid="$simulation" "$work/simulation.log" | grep --line-buffered '^scan_flush' || true
wait "$simulation" || status=$?
[ "$status" -ne 124 ] || fail "simulation ran past $time_limit s"
if [ "$status" -ne 0 ]; then
    tail -n 20 "$work/simulation.log"
    fail "simulation exit status $status"
fi
grep -q '^scan_flush: shift done' "$work/simulation.log" || fail "no end line from the simulation"
warnings=$(grep -c '^warning' "$work/simulation.log" || true)
echo "scan_flush: simulated at $((SECONDS - start)) s, $warnings macro warnings in $work/simulation.log"

# Compare with the trace
python3 scripts/scan_flush.py compare "$work/chains.json" "$work/samples.txt" "${compare_options[@]}"
