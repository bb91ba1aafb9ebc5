#!/usr/bin/env bash
# continuous integration steps; each is run, counted and reported, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
        tail -40 "build/ci/$name.log"
    fi
}

# function checks beside the flow, which takes most of the time
step model python3 -m unittest model.test_rxdfe_model

signoff_function() {
    signoff run signoff/rxdfe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
}
signoff_function > build/ci/signoff_function.log 2>&1 &
function_job=$!

step multipliers make check-multipliers
step multipliers_bad make check-multipliers-bad
step flow make check-floorplan NUM_CORES=8
step floorplan_bad make check-floorplan-bad
step pins_bad make check-pins-bad
step early make early
step four_state make four-state

started=$SECONDS
if wait $function_job; then
    passed=$((passed + 1))
    echo "ci: signoff_function passed"
else
    failed=$((failed + 1))
    failures="$failures signoff_function"
    echo "ci: signoff_function FAILED"
fi
grep -E "^(PASS|FAIL|OPEN|N/A)|^ +(fail|note)|^figures|^SIGNOFF" build/ci/signoff_function.log || cat build/ci/signoff_function.log

echo
if [ -n "$failures" ]; then
    echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
