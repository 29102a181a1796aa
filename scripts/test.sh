#!/usr/bin/env bash
# Checks of every landing: the 98.304 MHz grade's function checks, model, flow to global placement
# and early sign-off, the compact derivative's copy, flow to global placement and early sign-off, the
# metal ECO's copy with the status mend, and the lock checks of the frozen releases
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

# Release 2.0, the 98.304 MHz grade: its copy, function checks, flow to global placement and sign-off's
# early checks
step "grade's patch and own files leave tb/ and model/ alone, and the patch changes rtl/ and design.json only" \
    make -s fast-untouched
step "cases of that check, bad patches and a flow section in the grade's patch included" python3 fast/untouched_test.py
step "bench's command placement touches tb/valga_acq_tb.sv alone" \
    python3 fast/untouched.py fast/placement.patch --only tb/valga_acq_tb.sv
step "bench's command placement against the locked bench" python3 fast/bench_compare.py --tb tb/valga_acq_tb.sv \
    --patches eco/abort.patch eco/dropped.patch --placement fast/placement.patch
step "cases of that comparison, changed measuring lines included" python3 fast/bench_compare_test.py
step "grade's copy: frozen design, both ECO patches, the command placement, the grade's RTL and files" make fast-src
step "sign-off of the grade: lock, design, bench, coverage and mutants" \
    signoff run signoff/valga_acq_fast.toml --only lock,design,bench,coverage,mutants
step "grade's own bench in the simulator, with the history flag assertion" \
    make -s -f fast/scratch/scratch.mk scratch-run COPY=build/fast/src PERIODS=10.172 RUNNERS=simulator
step "model self-check of the grade's copy" python3 build/fast/src/model/test_model.py
step "unit benches of the grade's copy" make fast-unit
step "grade's peak detector unit bench, crafted responses" make fast-unit-peak
step "grade's synthesis" make fast-synth
step "grade's layout to global placement" make fast-place
step "equivalence of the grade's placed netlist" make fast-eq
step "early sign-off of the grade's placed design" make fast-early
step "grade's floorplan and scan targets" make fast-floorplan-check

# Release 3.1, the compact derivative: its own files, copy, flow to global placement, equivalence,
# early sign-off, floorplan targets and the power grid over the outline's band
step "derivative's files replace none in rtl/, tb/, model/ or constraints/" make -s compact-untouched
step "cases of that check, a constraints file and the grade's files included" python3 compact/untouched_test.py
step "derivative's copy: frozen design, both ECO patches and the derivative's files" make compact-src
step "sign-off lock and design of the derivative" signoff run signoff/valga_acq_compact.toml --only lock,design
step "derivative's spare check, an uncovered region and spares taken by a metal change included" \
    python3 build/compact/src/scripts/check_spares_test.py
step "spares that a metal change connected, read from its manifest, broken manifests included" \
    python3 eco/spares_used_test.py
step "derivative's synthesis" make compact-synth
step "derivative's layout to global placement" make compact-place
step "equivalence of the derivative's placed netlist" make compact-eq
step "early sign-off of the derivative's placed design" make compact-early
step "derivative's floorplan and scan targets" make compact-floorplan-check
step "derivative's power grid at every outline of its band" make compact-grid-sweep

# Release 1.5, the metal ECO with the status mend: its copy, sign-off's lock, design and bench checks
# on it, and the register file bench's sweep failing on revision 3 without the mend. The metal ECO's
# layer comparison runs its cases on a stream of the kit's cells, since CI routes no layout.
step "metal ECO's copy: frozen design, both ECO patches and the status mend" make dropped-src
step "sign-off of release 1.5: lock, design and bench" signoff run signoff/valga_acq_metal.toml --only lock,design,bench
step "register file bench's sweep of a core reset across a pending status capture fails without the mend" \
    make -s status-unmended
step "metal ECO's GDS layer comparison, a moved cell included" python3 eco/gds_layers_test.py

# Frozen releases 1.2 and 1.3: every file that their bench, coverage and mutant checks read is
# locked, so those run under their own sign-off targets, and CI checks their locked files
step "sign-off lock of release 1.2" signoff run signoff/valga_acq.toml --only lock
step "sign-off lock of release 1.3" signoff run signoff/valga_acq_eco.toml --only lock

# Summary of make signoff over the releases
step "release summary, a failed layout and an open verdict included" python3 scripts/release_summary_test.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
