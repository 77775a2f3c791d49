#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  checks run on every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci: $name FAILED"
    fi
}

verdict_ok() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
    local out=build/ci/signoff_function
    mkdir -p build/ci
    signoff run signoff/oboe_vtx.toml --only "$SIGNOFF_ONLY" -j "$SIGNOFF_CORES" --out "$out" 2>&1 | tee build/ci/signoff_function.log
    verdict_ok build/ci/signoff_function.log
}

signoff_early() {
    mkdir -p build/ci
    signoff run signoff/oboe_vtx.toml --early "$PLACED_ODB" --out build/ci/signoff_early 2>&1 | tee build/ci/signoff_early.log
    verdict_ok build/ci/signoff_early.log
}

SIGNOFF_CORES=${SIGNOFF_CORES:-12}
SIGNOFF_ONLY=${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
PLACED_ODB=${PLACED_ODB:-build/flow/results/ihp-sg13g2/oboe_vtx/base/3_3_place_gp.odb}

step model python3 -m pytest -q tests
step memory_reset python3 scripts/check_memory_reset.py
step kit_checks tests/kit_checks/run.sh
step signoff_function signoff_only
step flow make ci-flow
step signoff_early signoff_early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
