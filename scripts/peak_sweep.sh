#!/usr/bin/env bash
# usage: scripts/peak_sweep.sh FIRST LAST [JOBS]
# The bench's peak run (test=peak, 16 streams of 1,000 conflict-free beats,
# each after a reset) for seeds FIRST to LAST (+seed=N), in Verilator, JOBS
# at a time. Prints one line per seed (seed, streams, streams that miss 8.0
# positions per cycle or 12 cycles, lowest rate, largest latency, verdict)
# and a total. A seed whose run prints no verdict or a different number of
# streams than 16 fails the sweep; so does any stream that misses.
set -euo pipefail
cd "$(dirname "$0")/.."
first="$1"
last="$2"
jobs="${3:-4}"
work=build/peak-sweep
mkdir -p "$work/logs"
rm -f "$work"/logs/seed*.log
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/charcoal_mf.json'))['files']))")
# shellcheck disable=SC2086
verilator --binary -j "$jobs" --timing -Wno-fatal -Wno-lint -Wno-style --top-module charcoal_mf_tb \
    -o bench --Mdir "$work/obj" sim/*.v $files tb/charcoal_mf_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
    "timeout 300 $work/obj/bench +test=peak +seed={} > $work/logs/seed{}.log 2>&1 || true"
failed=0
missed=0
streams_total=0
for ((seed = first; seed <= last; seed++)); do
    log="$work/logs/seed$seed.log"
    streams=$(grep -c '^INFO peak stream ' "$log" || true)
    misses=$(grep '^INFO peak stream ' "$log" \
        | grep -cvE 'in 1000 cycles, latency of the first beat [0-9]+, largest (1[0-2]|[0-9])$' || true)
    rate=$(awk '/^FIGURE peak_positions_per_cycle/ {print $3}' "$log")
    latency=$(awk '/^FIGURE latency_cycles/ {print $3}' "$log")
    verdict=$(grep -oE '^BENCH (PASS|FAIL)' "$log" | awk '{print $2}' || true)
    echo "seed $seed: $streams streams, $misses miss, lowest ${rate:-none}, largest ${latency:-none}, ${verdict:-no verdict}"
    if [ "$streams" -ne 16 ] || [ -z "$verdict" ]; then
        failed=$((failed + 1))
    fi
    missed=$((missed + misses))
    streams_total=$((streams_total + streams))
done
echo "seeds $first to $last: $missed of $streams_total streams miss, $failed seeds without a full run"
[ "$failed" -eq 0 ] && [ "$missed" -eq 0 ]
