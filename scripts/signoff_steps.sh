#!/usr/bin/env bash
# both levels from a clean checkout to GDS, their sign-off runs and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
# further options of both sign-off runs, such as --record for a release run
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
source scripts/steps.sh
bank=build/mf_bank/results/asap7/mf_bank/base
top=build/charcoal_mf/results/asap7/charcoal_mf/base
mkdir -p build/signoff-logs

step "bank to GDS" make --no-print-directory final-bank NUM_CORES="$cores"
step "routed bank views" make --no-print-directory bank-views-routed NUM_CORES="$cores"
step "top to GDS" make --no-print-directory final-top NUM_CORES="$cores"
step "bank sign-off" signoff_verdict build/signoff-logs/mf_bank.log PASS signoff/mf_bank.toml -j "$cores" \
    --out build/signoff/mf_bank "${signoff_args[@]}"
step "top sign-off" signoff_verdict build/signoff-logs/charcoal_mf.log PASS signoff/charcoal_mf.toml -j "$cores" \
    --out build/signoff/charcoal_mf "${signoff_args[@]}"

step "four-state simulation" make --no-print-directory four-state
step "bank SLVT share" make --no-print-directory vt-share VT_ODB="$bank/6_final.odb"
step "top SLVT share" make --no-print-directory vt-share VT_ODB="$top/6_final.odb"
step "bank scan shift" make --no-print-directory scan-shift-bank SCAN_BANK_ODB="$bank/6_final.odb"
step "top scan shift" make --no-print-directory scan-shift-top
step "flat timing" make --no-print-directory flat-timing
step "port skew" make --no-print-directory port-skew
step "floorplans and M7 bands" make --no-print-directory floorplan-levels
step "rail feeds" make --no-print-directory rail-feeds

steps_summary
