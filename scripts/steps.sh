# step runner shared by CI and sign-off: every step runs even after a
# failure, so one landing shows every miss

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

# a sign-off run passes on the verdicts given after the log, never on FAIL
signoff_verdict() {
    local log="$1"
    local verdicts="$2"
    shift 2
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "^SIGNOFF ($verdicts)"
}

steps_summary() {
    echo
    for name in "${missed[@]}"; do
        echo "missed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
