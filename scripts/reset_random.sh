#!/usr/bin/env bash
# Random-start reset check on the RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${RESET_RANDOM_DIR:-$root/build/reset_random}
seeds=${RESET_RANDOM_SEEDS:-16}
run_limit=${RESET_RANDOM_SECONDS:-60}
start_time=$SECONDS

fail() {
    echo "reset_random: FAIL ($1)"
    exit 1
}

[ "$seeds" -ge 4 ] 2> /dev/null || fail "RESET_RANDOM_SEEDS must be 4 or more, not $seeds"
mkdir -p "$work"
cd "$root"

# Collect the sources
for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
models=()
for macro in fakeram_256x64 fakeram_256x128; do
    models+=("$flow_home/platforms/asap7/verilog/$macro.v")
done
for file in "${rtl[@]}" "${models[@]}" tb/models/fakeregfile_128x64.v scripts/icg_model.v \
    scripts/reset_random_stimulus.sv scripts/reset_random.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# Waive only the latch of the clock gate model and the SRAM specify blocks,
# so that any other warning stops the build
cat > "$work/waivers.vlt" << 'EOF'
`verilator_config
lint_off -rule LATCH -file "*/icg_model.v"
lint_off -rule SPECIFYIGN -file "*/fakeram_*.v"
EOF

# Build with every register and memory bit left to the run's seed
echo "reset_random: building ${#rtl[@]} RTL files with $(verilator --version)"
rm -rf "$work/obj"
if ! verilator --binary --timing -j 2 --timescale 1ps/1ps \
    --x-initial unique --x-assign unique \
    --top-module reset_random --Mdir "$work/obj" -o reset_random \
    "$work/waivers.vlt" "${rtl[@]}" "${models[@]}" tb/models/fakeregfile_128x64.v \
    scripts/icg_model.v scripts/reset_random_stimulus.sv scripts/reset_random.sv \
    > "$work/build.log" 2>&1; then
    grep -E '%(Error|Warning)' "$work/build.log" | head -n 20 || tail -n 20 "$work/build.log"
    fail "build, see $work/build.log"
fi
echo "reset_random: built in $((SECONDS - start_time)) s, log in $work/build.log"

# Run each seed
echo "reset_random: running seeds 1 to $seeds (both resets at their minimum length, 400 quiet cycles,"
echo "reset_random: then one read of every register that has a reset value and of every window word)"
failed_runs=0
for seed in $(seq 1 "$seeds"); do
    trace=$work/trace_$seed.txt
    log=$work/run_$seed.log
    rm -f "$trace"
    status=0
    timeout "$run_limit" "$work/obj/reset_random" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +trace="$trace" > "$log" 2>&1 || status=$?
    cycles=$(grep -vc '^#' "$trace" 2> /dev/null || true)
    if [ "$status" -eq 124 ]; then
        echo "reset_random: seed $seed ran past $run_limit s"
        failed_runs=$((failed_runs + 1))
    elif [ "$status" -ne 0 ] || ! grep -q '^reset_random_stimulus: PASS' "$log" \
        || grep -q '^reset_random_stimulus: FAIL\|%Error\|%Fatal' "$log"; then
        echo "reset_random: seed $seed failed (exit status $status, $cycles cycles recorded, log $log)"
        {
            grep -m 1 'reset_random_stimulus: error' "$log"
            grep -m 1 '^reset_random_stimulus: FAIL\|%Error' "$log"
        } | sed 's/^/  /' || true
        failed_runs=$((failed_runs + 1))
    else
        echo "reset_random: seed $seed completed, $cycles cycles recorded, $(sed -n 's/^reset_random_stimulus: PASS (\([0-9]*\) registers [^,]*, \([0-9]*\) window words.*/\1 registers and \2 window words/p' "$log") at their reset values"
    fi
done

# Compare the traces
echo "reset_random: comparing the nine control outputs in every clk cycle from the first edge after both"
echo "reset_random: resets are released, s_axi_rdata while s_axi_rvalid is high, rec_data while rec_valid"
echo "reset_random: is high, and the page_count_ outputs while page_count_valid is high"
compare_status=0
python3 - "$work" "$seeds" << 'EOF' || compare_status=$?
import os
import re
import sys

work, seeds = sys.argv[1], int(sys.argv[2])
names = ["page_count_valid", "rec_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
         "s_axi_arready", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
         "s_axi_rdata", "rec_data", "page_count_value", "page_count_plane", "page_count_layer",
         "page_count_string", "page_count_page_type", "page_count_step"]
widths = [1] * 7 + [2, 2]
digits = [8, 16, 5, 1, 2, 1, 1, 2]
patterns = [re.compile(f"[01]{{{width}}}") for width in widths]
patterns += [re.compile(f"-|[0-9a-f]{{{count}}}") for count in digits]

# Read one trace and the unreset data seen at its start, refusing any line not understood
def read_trace(seed):
    path = os.path.join(work, f"trace_{seed}.txt")
    if not os.path.exists(path):
        print(f"reset_random: seed {seed} left no trace")
        sys.exit(2)
    rows = {}
    start = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if line.startswith("# start") and len(fields) == 4 and start is None:
            start = " ".join(fields[2:])
            continue
        if line.startswith("# clk_edge") and number == 1:
            continue
        if (len(fields) == len(names) + 1 and fields[0].isdigit() and int(fields[0]) not in rows
                and all(pattern.fullmatch(field) for pattern, field in zip(patterns, fields[1:]))):
            rows[int(fields[0])] = tuple(fields[1:])
            continue
        print(f"reset_random: seed {seed} trace line {number} not understood: {line.rstrip()}")
        sys.exit(2)
    if not rows:
        print(f"reset_random: seed {seed} recorded no cycles")
        sys.exit(2)
    return rows, start

# Compare each seed with the reference seed, one trace at a time
reference = 1
ours_rows, ours_start = read_trace(reference)
starts = {ours_start}
traces = 1
differing = 0
compared = 0
beats = {"s_axi_rdata": 0, "rec_data": 0, "page_count_value": 0}
for seed in range(2, seeds + 1):
    rows, start = read_trace(seed)
    traces += 1
    starts.add(start)
    first = None
    for edge in sorted(set(ours_rows) & set(rows)):
        compared += 1
        ours, theirs = ours_rows[edge], rows[edge]
        for name in beats:
            if ours[names.index(name)] != "-" and theirs[names.index(name)] != "-":
                beats[name] += 1
        if ours != theirs and first is None:
            first = edge
    if first is not None:
        ours, theirs = ours_rows[first], rows[first]
        outputs = ", ".join(f"{name} {b} where seed {reference} has {a}"
                            for name, a, b in zip(names, ours, theirs) if a != b)
        print(f"reset_random: seed {seed} differs from seed {reference} at clk edge {first}: {outputs}")
    if len(rows) != len(ours_rows):
        print(f"reset_random: seed {seed} recorded {len(rows)} cycles, seed {reference} {len(ours_rows)}")
    if first is not None or len(rows) != len(ours_rows):
        differing += 1

# Fail unless the seeds really gave different starting values
if None in starts or len(starts) < traces:
    print("reset_random: the seeds did not give distinct start values of s_axi_rdata and rec_data, so the random start is not working")
    sys.exit(2)

print(f"reset_random: {traces} traces, {compared} cycle pairs compared, {differing} seeds differ from seed {reference}")
print(f"reset_random: data compared in {beats['s_axi_rdata']} cycle pairs with s_axi_rvalid high, "
      f"{beats['rec_data']} with rec_valid high and {beats['page_count_value']} with page_count_valid high")
sys.exit(3 if differing else 0)
EOF

# Report
elapsed=$((SECONDS - start_time))
reasons=()
[ "$failed_runs" -eq 0 ] || reasons+=("$failed_runs of $seeds runs failed")
case $compare_status in
    0) ;;
    3) reasons+=("outputs depend on the random start") ;;
    *) reasons+=("traces could not be compared") ;;
esac
if [ "${#reasons[@]}" -ne 0 ]; then
    fail "$(printf '%s, ' "${reasons[@]}")$elapsed s"
fi
echo "reset_random: PASS ($seeds seeds agree in every compared cycle, $elapsed s)"
