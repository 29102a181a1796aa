#!/usr/bin/env bash
# Checks of every landing: sign-off's function checks, the model, and the flow to global placement,
# then the function checks of the abort ECO's patched copy and of the metal-only ECO's
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "pass  $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s)"
        failed=$((failed + 1))
    fi
}

step "sign-off lock, design, bench, coverage and mutants" signoff run signoff/valga_acq.toml --only lock,design,bench,coverage,mutants
step "model self-check" python3 model/test_model.py
step "unit benches" make unit
step "clock gate bench in the simulator" make sim-gates
step "synthesis" make synth
step "layout to global placement" make place
step "equivalence of the placed netlist" make eq
step "early sign-off on the placed design" make early
step "floorplan and scan targets" make floorplan-check
step "abort patch applied to a copy of the frozen design" make abort-src
step "sign-off of the abort ECO: lock, design, bench, coverage and mutants" \
    signoff run signoff/valga_acq_eco.toml --only lock,design,bench,coverage,mutants
step "model self-check of the patched copy" python3 build/abort/src/model/test_model.py
step "dropped-command patch applied after the abort patch to a copy" make dropped-src
step "sign-off of the metal-only ECO: lock, design, bench, coverage and mutants" \
    signoff run signoff/valga_acq_metal.toml --only lock,design,bench,coverage,mutants
step "model self-check of the copy with both patches" python3 build/dropped/src/model/test_model.py
step "unit benches of the copy with both patches" make dropped-unit

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
