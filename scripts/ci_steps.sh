#!/usr/bin/env bash
# every CI step runs even after a failure, so one landing shows every miss
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
passed=0
failed=0
missed=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# a sign-off run passes here on PARTIAL or PASS only, never on OPEN or FAIL
signoff_partial() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|PASS)'
}

mkdir -p build/ci

step "bench, coverage and mutants" signoff_partial build/ci/bench.log signoff/charcoal_mf.toml -j "$cores" \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench
step "bank through global placement" make --no-print-directory ci-bank NUM_CORES="$cores"
step "bank early sign-off" signoff_partial build/ci/early-bank.log signoff/mf_bank.toml -j "$cores" \
    --early build/mf_bank/results/asap7/mf_bank/base/3_3_place_gp.odb --out build/ci/early-bank
step "top synthesis" make --no-print-directory synth-top NUM_CORES="$cores"
step "top early sign-off" signoff_partial build/ci/early-top.log signoff/charcoal_mf.toml -j "$cores" \
    --early build/charcoal_mf/results/asap7/charcoal_mf/base/1_2_yosys.v --out build/ci/early-top

echo
for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
