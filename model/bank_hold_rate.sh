#!/usr/bin/env bash
# usage: model/bank_hold_rate.sh [WB_DEPTH] [RUNS] [JOBS]
# Runs the bank's RTL (model/bank_hold_rate.sv) in Verilator on RUNS random
# runs of 1,000 operations, split over JOBS processes, and prints the runs
# with a held cycle and the totals. Runs 0 to RUNS-1 each seed $urandom with
# their number, so a count repeats exactly for any JOBS. A job that does not
# finish in 20 ms per run and a minute more has hung (a bank that never
# drains or never goes idle), and the script then fails.
set -euo pipefail
cd "$(dirname "$0")/.."
depth="${1:-56}"
runs="${2:-150000}"
jobs="${3:-4}"
work=build/bank-hold-rate/wb$depth
mkdir -p "$work"
rm -f "$work"/job*.log
verilator --binary -j "$jobs" --timing -Wno-fatal -Wno-lint -Wno-style -DWB_DEPTH="$depth" \
    --top-module bank_hold_rate -o bank_hold_rate --Mdir "$work/obj" \
    sim/asap7_cells.v sim/fakeram_256x128.v rtl/mf_bank.v rtl/mf_bank_*.v rtl/mf_sram.v rtl/mf_clock_gate.v \
    model/bank_hold_rate.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
share=$(( (runs + jobs - 1) / jobs ))
for ((job = 0; job < jobs; job++)); do
    start=$((job * share))
    count=$(( runs - start < share ? runs - start : share ))
    [ "$count" -gt 0 ] || break
    timeout $((count / 50 + 60)) "$work/obj/bank_hold_rate" +runs="$count" +first="$start" > "$work/job$job.log" 2>&1 &
done
wait
held=0; twice=0; worst=0; done_runs=0
for log in "$work"/job*.log; do
    grep '^RUN ' "$log" || true
    line=$(grep '^TOTAL ' "$log") || { echo "no total in $log: the job hung or failed"; exit 1; }
    read -r _ _ _ _ r _ h _ t _ w <<< "$line"
    done_runs=$((done_runs + r)); held=$((held + h)); twice=$((twice + t))
    [ "$w" -gt "$worst" ] && worst=$w
done
[ "$done_runs" -eq "$runs" ] || { echo "ran $done_runs of $runs runs"; exit 1; }
echo "WB_DEPTH $depth: $held of $runs runs held, $twice held two cycles or more, at most $worst in one run"
