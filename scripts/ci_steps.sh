#!/bin/bash
# Integration checks run on every landing

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one step and count its outcome
step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED after $((SECONDS - start)) s"
    fi
}

# Require a sign-off verdict line that is not a failure
signoff_step() {
    local log="build/ci/$1.log"
    shift
    mkdir -p build/ci
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step stage-function signoff_step stage_function signoff/adf_stage.toml --only "${STAGE_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
step top-function signoff_step top_function signoff/adf_top.toml --only "${TOP_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
step stage-synthesis make synth-stage
step stage-placement make stage-place
step stage-placement-gate make stage-place-checks
step stage-placement-gate-cases make stage-place-checks-cases
step stage-floorplan-check make stage-check
step stage-floorplan-check-cases make stage-check-cases
step stage-equivalence make equiv-stage EQ_NETLIST=build/stage/9_repair.v
step stage-early signoff_step stage_early signoff/adf_stage.toml --early build/stage/9_repair.def
step stage-scan-shift make scan-shift
step stage-vt-share make vt-share
step four-state make fourstate
step bench-widths make bench-widths
step top-synthesis make synth-top
step top-early signoff_step top_early signoff/adf_top.toml --early build/syn/adf_top/synth.v

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
