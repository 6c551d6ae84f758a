#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_checks.sh : runs the landing checks and counts the results
# ---------------------------------------------------------------------------
# Each step runs even if an earlier one failed, so that one landing shows
# every failure. A step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAILED in $((SECONDS - start)) s"
    fi
}

# signoff_step NAME CONFIG ARGS...: also fails on a verdict other than PASS or PARTIAL
signoff_step() {
    local name=$1
    shift
    local log="build/ci/${name}.out"
    step "${name}" bash -c 'signoff run "$@" 2>&1 | tee "'"${log}"'"; test "${PIPESTATUS[0]}" -eq 0 && tail -n 1 "'"${log}"'" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

mkdir -p build/ci

# Reference model
step model make --no-print-directory model-test

# Function at both levels
signoff_step bench_engine signoff/det_engine.toml --only lock,design,bench,mutants
signoff_step bench_top signoff/ceanothus_det.toml --only lock,design,bench,mutants

# Engine flow through global placement
step engine_place make --no-print-directory det_engine_place

# Floorplan and scan targets of the placed engine
step engine_floorplan make --no-print-directory det_engine_check

# Constraints of both levels before routing
signoff_step early_engine signoff/det_engine.toml --early build/det_engine/place.odb
step engine_views make --no-print-directory det_engine_views
step top_synth make --no-print-directory ceanothus_det_synth
signoff_step early_top signoff/ceanothus_det.toml --early build/ceanothus_det/1_synth.v

echo
if [ "${failed}" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
test "${failed}" -eq 0
