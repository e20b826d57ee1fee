#!/usr/bin/env bash
# Landing checks, one line of result each, and a closing count.
set -uo pipefail

cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    echo "ci: ${name}: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: ${name} FAILED in $((SECONDS - start)) s, last lines of ${log}:"
        tail -n 40 "$log"
    fi
}

# A verdict line other than PASS, OPEN or PARTIAL fails the step.
signoff_step() {
    local log="$1"
    shift
    signoff run "$@" -j "$jobs" | tee "$log.verdict"
    local status=${PIPESTATUS[0]}
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.verdict" || return 1
    return "$status"
}

mkdir -p build/ci

step sources signoff_step build/ci/sources signoff/gandak_trg.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-sources

# The grade's and the ECO's corners read the updated kit views, which this step builds.
step kit_update make kit-update-check kit-update-faults

step grade_sources signoff_step build/ci/grade_sources signoff/gandak_trg_mu4.toml \
    --only lock,design,bench --out build/signoff/ci-grade-sources

step grade_four_state env DESIGN_JSON=design_mu4.json OWN_OUT=build/ci/grade scripts/four_state.sh rtl

step gating_equiv make gating-equiv

# Release 1.3's RTL and bench are patched copies, which make writes first.
step mask_sources make mask-src

step mask_bench signoff_step build/ci/mask_bench signoff/gandak_trg_mask.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-mask-sources

step mask_four_state env DESIGN_JSON=design_mask.json OWN_OUT=build/ci/mask scripts/four_state.sh rtl

step eco_lock signoff_step build/ci/eco_lock signoff/gandak_trg_eco.toml \
    --only lock --out build/signoff/ci-eco-lock

step flow make ci-flow

step early signoff_step build/ci/early signoff/gandak_trg.toml \
    --early build/gandak_trg/place/global_place.odb --out build/signoff/ci-early

step floorplan make check-floorplan

step flop_resets scripts/check_flop_resets.py build/gandak_trg/synth/gandak_trg.v

step four_state scripts/four_state.sh rtl

step directed env DIRECTED_OUT=build/ci/directed scripts/directed.sh

step grade_directed env DESIGN_JSON=design_mu4.json DIRECTED_OUT=build/ci/grade_directed scripts/directed.sh

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
