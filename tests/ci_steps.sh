#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh  The landing checks, one step after another
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Verdict line of a signoff run: PARTIAL is the best an --only or --early run gives
signoff_step() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [[ $status -eq 0 ]] || return 1
    grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# ------------------------------------------------------------------------------
# Function: model, units, bench and mutants
# ------------------------------------------------------------------------------
# The ECO configuration's function runs in the background beside the units
eco_function() {
    make eco-sources eco-model-test &&
        signoff_step build/ci/eco-function.log signoff run signoff/fec_rx_eco.toml --only lock,design,bench \
            -j 4 --out build/signoff/ci-eco-function
}

# Status of a background job, with its output
finish() {
    local pid=$1 log=$2
    wait "$pid"
    local status=$?
    cat "$log"
    return $status
}

eco_function > build/ci/eco-function.out 2>&1 &
eco_pid=$!

step model      make model-test
step units      make unit-test
step formal     make formal
step eco-function  finish $eco_pid build/ci/eco-function.out
step function   signoff_step build/ci/function.log signoff run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# ------------------------------------------------------------------------------
# Flow through global placement, early sign-off and floorplan targets
# ------------------------------------------------------------------------------
step place      make place
step early      signoff_step build/ci/early.log make early
step floorplan  make check-floorplan
step floorplan-bad-input  python3 tests/check_floorplan.py --self-test
step spares     python3 tests/check_spares.py
step spares-missing-cluster  python3 tests/check_spares.py --self-test
step scan       make scan-shift
step scan-broken-chains   python3 tests/scan/scan_shift.py --self-test

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
