#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_checks.sh : runs the landing checks and counts the results
# ---------------------------------------------------------------------------
# Function and layout checks run as two groups side by side. Each step runs
# even if an earlier one failed, so that one landing shows every failure, and
# a step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf "${results}"
mkdir -p "${results}" build/ci

# step NAME COMMAND...
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== ${name}: $*"
    if "$@" > "build/ci/${name}.log" 2>&1; then
        echo passed > "${results}/${name}"
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        echo failed > "${results}/${name}"
        echo "=== ${name}: FAILED in $((SECONDS - start)) s"
        tail -n 30 "build/ci/${name}.log"
    fi
}

# must_fail NAME COMMAND...: a check run on a bad input, which must fail
must_fail() {
    local name=$1
    shift
    step "${name}" bash -c '! "$@"' _ "$@"
}

# signoff_step NAME CONFIG ARGS...: also fails on a verdict other than PASS,
# PARTIAL or OPEN
signoff_step() {
    local name=$1
    shift
    step "${name}" bash -c 'signoff run "$@" > "build/ci/'"${name}"'.out" 2>&1; status=$?; cat "build/ci/'"${name}"'.out"; test "${status}" -eq 0 && tail -n 1 "build/ci/'"${name}"'.out" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# ============================================================================
#  Function
# ============================================================================
function_checks() {
    step model make --no-print-directory model-test
    signoff_step bench_engine signoff/det_engine.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff/det_engine
    signoff_step bench_top signoff/ceanothus_det.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff/ceanothus_det
    step reset_sim make --no-print-directory reset-sim
    must_fail reset_sim_broken make --no-print-directory reset-sim-broken
    step phase_report make --no-print-directory phase-report
    must_fail phase_report_broken make --no-print-directory phase-report-broken
    step measure_broken make --no-print-directory measure-broken
}

# ============================================================================
#  Layout through placement
# ============================================================================
layout_checks() {
    step engine_place make --no-print-directory det_engine_place
    step engine_floorplan make --no-print-directory det_engine_check
    must_fail engine_floorplan_broken env ENGINE_SETTINGS=tests/cases/det_engine_settings_bad.tcl \
        ENGINE_ODB=build/det_engine/place.odb openroad -exit -no_init tests/check_floorplan.tcl
    step engine_pin_order_broken bash -c 'out=$(env ENGINE_PIN_ORDER=tests/cases/det_engine_bad.pins \
        ENGINE_SETTINGS=flow/det_engine/settings.tcl ENGINE_ODB=build/det_engine/place.odb \
        openroad -exit -no_init tests/check_floorplan.tcl 2>&1); status=$?; echo "${out}"; \
        test "${status}" -ne 0 && grep -q "^FAIL pin order" <<< "${out}"'
    signoff_step early_engine signoff/det_engine.toml --early build/det_engine/place.odb --out build/ci/signoff/det_engine_early
    step scan_sim make --no-print-directory scan-sim SCAN_DB=build/det_engine/place.odb
    must_fail scan_sim_broken make --no-print-directory scan-sim-broken SCAN_DB=build/det_engine/place.odb
    step engine_views make --no-print-directory det_engine_views ENGINE_VIEW_SOURCE=place
    step top_synth make --no-print-directory ceanothus_det_synth
    signoff_step early_top signoff/ceanothus_det.toml --early build/ceanothus_det/1_synth.v --out build/ci/signoff/ceanothus_det_early
}

function_checks > build/ci/function.txt 2>&1 &
function_group=$!
layout_checks > build/ci/layout.txt 2>&1 &
layout_group=$!
wait "${function_group}" "${layout_group}"
cat build/ci/function.txt build/ci/layout.txt

# ============================================================================
#  Summary
# ============================================================================
# A step that left no result, because its group stopped, counts as failed.
expected="model bench_engine bench_top reset_sim reset_sim_broken phase_report phase_report_broken measure_broken
          engine_place engine_floorplan engine_floorplan_broken engine_pin_order_broken early_engine scan_sim scan_sim_broken
          engine_views top_synth early_top"
for name in ${expected}; do
    [ -f "${results}/${name}" ] || echo "no result" > "${results}/${name}"
done

passed=$(grep -lx passed "${results}"/* 2>/dev/null | wc -l)
failed=$(grep -Lx passed "${results}"/* 2>/dev/null | wc -l)
echo
if [ "${failed}" -ne 0 ]; then
    echo "failed steps: $(grep -Lx passed "${results}"/* | xargs -n1 basename | tr '\n' ' ')"
fi
echo "${passed} passed, ${failed} failed"
test "${passed}" -gt 0 && test "${failed}" -eq 0
