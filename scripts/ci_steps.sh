#!/usr/bin/env bash
# the CI steps, the test command of the README
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
source scripts/steps.sh

mkdir -p build/ci

step "bench, coverage and mutants" signoff_verdict build/ci/bench.log "PARTIAL|PASS" signoff/charcoal_mf.toml -j "$cores" \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench
step "bank through global placement" make --no-print-directory ci-bank NUM_CORES="$cores"
step "bank early sign-off" signoff_verdict build/ci/early-bank.log "PARTIAL|PASS" signoff/mf_bank.toml -j "$cores" \
    --early build/mf_bank/results/asap7/mf_bank/base/3_3_place_gp.odb --out build/ci/early-bank
step "top synthesis" make --no-print-directory bank-views synth-top NUM_CORES="$cores"
step "top early sign-off" signoff_verdict build/ci/early-top.log "PARTIAL|PASS" signoff/charcoal_mf.toml -j "$cores" \
    --early build/charcoal_mf/results/asap7/charcoal_mf/base/1_2_yosys.v --out build/ci/early-top

steps_summary
