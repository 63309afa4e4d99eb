#!/usr/bin/env bash
# both levels and both revisions from a clean checkout to GDS, their sign-off
# runs, the own checks and the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
if ! [[ $cores =~ ^[1-9][0-9]*$ ]]; then
    echo "NUM_CORES must be a whole number of threads, not '$cores'"
    exit 1
fi
# further options of both sign-off runs, such as --record for a release run
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
source scripts/steps.sh
bank=build/mf_bank/results/asap7/mf_bank/base
top=build/charcoal_mf/results/asap7/charcoal_mf/base

# A dry run writes its logs to a new temporary folder, so the table of the
# last real run stays in build/signoff-logs.
dry="${SIGNOFF_STEPS_DRY:-}"
if [ -n "$dry" ]; then
    logs=$(mktemp -d /tmp/signoff-steps.XXXXXX)
else
    logs=build/signoff-logs
fi

# thread shares
# The flow stages from placement on take every thread. The routed bank's
# views and the top's synthesis and floorplan are single-threaded, so they
# run on one thread and the bank's own checks on another, while the bank's
# sign-off takes the rest. The top's sign-off leaves about a quarter of the
# threads to the own checks, one thread each.
checks=$((cores / 4))
[ "$checks" -ge 1 ] || checks=1
bank_signoff=$((cores - 2))
top_signoff=$((cores - checks))
echo "threads: flow stages $cores, bank sign-off $bank_signoff, top sign-off $top_signoff, other steps 1"

# bank, then the top on the routed bank's views
plan_step "bank to GDS" "$cores" -- make --no-print-directory final-bank NUM_CORES="$cores"
plan_step "routed bank views" 1 --needs "bank to GDS" -- \
    make --no-print-directory bank-views-routed NUM_CORES=1
plan_step "top synthesis and floorplan" 1 --needs "routed bank views" -- \
    make --no-print-directory floorplan-top NUM_CORES=1
plan_step "top to GDS" "$cores" --needs "top synthesis and floorplan" -- \
    make --no-print-directory final-top NUM_CORES="$cores"

# sign-off runs
# The top's levels check reads the bank's report, which a bank run empties
# first, so the top's run waits for the bank's to end, whatever its verdict.
plan_step "bank sign-off" "$bank_signoff" --needs "bank to GDS" -- \
    signoff_verdict "$logs/mf_bank.log" PASS signoff/mf_bank.toml -j "$bank_signoff" \
    --out build/signoff/mf_bank "${signoff_args[@]}"
plan_step "top sign-off" "$top_signoff" --needs "top to GDS" --after "bank sign-off" -- \
    signoff_verdict "$logs/charcoal_mf.log" PASS signoff/charcoal_mf.toml -j "$top_signoff" \
    --out build/signoff/charcoal_mf "${signoff_args[@]}"

# own checks of the bank
plan_step "four-state simulation" 1 -- make --no-print-directory four-state
plan_step "bank SLVT share" 1 --needs "bank to GDS" -- \
    make --no-print-directory vt-share VT_ODB="$bank/6_final.odb"
plan_step "bank scan shift" 1 --needs "bank to GDS" -- \
    make --no-print-directory scan-shift-bank SCAN_BANK_ODB="$bank/6_final.odb"

# Flat timing and port skew both read the extracted parasitics of each level.
# These are written as steps of their own, so the two checks never write the
# same file at once.
plan_step "bank parasitics" 1 --needs "bank to GDS" -- \
    make --no-print-directory build/checks/parasitics/mf_bank.spef

# own checks across both levels
plan_step "top parasitics" 1 --needs "top to GDS" -- \
    make --no-print-directory build/checks/parasitics/charcoal_mf.spef
plan_step "flat timing" 1 --needs "bank parasitics" --needs "top parasitics" -- \
    make --no-print-directory flat-timing
plan_step "port skew" 1 --needs "bank parasitics" --needs "top parasitics" -- \
    make --no-print-directory port-skew
plan_step "top scan shift" 1 --needs "top to GDS" -- make --no-print-directory scan-shift-top
plan_step "top SLVT share" 1 --needs "top to GDS" -- \
    make --no-print-directory vt-share VT_ODB="$top/6_final.odb"
plan_step "floorplans and M7 bands" 1 --needs "top to GDS" -- make --no-print-directory floorplan-levels
plan_step "rail feeds" 1 --needs "top synthesis and floorplan" -- make --no-print-directory rail-feeds

# speed-bin revision
# Its rounds start from both levels' routed databases, the bank's first, and
# its sign-off runs and own checks follow those of the base revision.
plan_step "bank speed-bin ECO" "$cores" --needs "bank to GDS" -- \
    make --no-print-directory speedbin-bank-final NUM_CORES="$cores"
plan_step "bank speed-bin views" 1 --needs "bank speed-bin ECO" -- \
    make --no-print-directory speedbin-bank-views NUM_CORES=1
plan_step "top speed-bin ECO" "$cores" --needs "top to GDS" --needs "bank speed-bin views" -- \
    make --no-print-directory speedbin-top-final NUM_CORES="$cores"
plan_step "bank speed-bin sign-off" "$bank_signoff" --needs "bank speed-bin ECO" -- \
    signoff_verdict "$logs/mf_bank_eco.log" PASS signoff/mf_bank_eco.toml -j "$bank_signoff" \
    --out build/signoff/mf_bank_eco "${signoff_args[@]}"
plan_step "top speed-bin sign-off" "$top_signoff" --needs "top speed-bin ECO" --after "bank speed-bin sign-off" -- \
    signoff_verdict "$logs/charcoal_mf_eco.log" PASS signoff/charcoal_mf_eco.toml -j "$top_signoff" \
    --out build/signoff/charcoal_mf_eco "${signoff_args[@]}"
plan_step "speed-bin SLVT share" 1 --needs "top speed-bin ECO" -- make --no-print-directory speedbin-vt-share
plan_step "speed-bin parasitics" 1 --needs "top speed-bin ECO" -- make --no-print-directory speedbin-parasitics
plan_step "speed-bin flat timing" 1 --needs "speed-bin parasitics" -- make --no-print-directory speedbin-flat-timing
plan_step "speed-bin port skew" 1 --needs "speed-bin parasitics" -- make --no-print-directory speedbin-port-skew

# hand-off views of both revisions
plan_step "hand-off views" 1 --needs "top speed-bin ECO" -- make --no-print-directory views NUM_CORES=1

run_plan "$cores" "$logs" "$dry"
steps_summary
