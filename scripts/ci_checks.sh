#!/usr/bin/env bash
# Landing checks: each step logs to build/ci/STEP.log and counts as passed or failed
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# Function: bench on both levels, mutants on the top, own bench runs
step top_function signoff run signoff/ssb_top.toml --only lock,design,bench,mutants \
    -D slice_views=build/ssb_top/views/ssb_slice.place --out "$out/top_function"
step slice_function signoff run signoff/ssb_slice.toml --only lock,design,bench --out "$out/slice_function"
step four_state make four-state random-start
step bank_probes make bank-probes bank-probes-selftest

# ECO revision: the patched copy, its bench on both levels, its rounding checks
step eco_copy make eco-rtl-eco
step eco_slice_function signoff run signoff/ssb_slice_eco.toml --only lock,design,bench --out "$out/eco_slice_function"
step eco_top_function signoff run signoff/ssb_top_eco.toml --only lock,design,bench --out "$out/eco_top_function"
step eco_rounding make eco-rounder-check eco-rounder-check-selftest eco-lane-check eco-lane-check-selftest \
    eco-even-cases eco-even-selftest

# Slice: synthesis, equivalence with the RTL, layout through global placement
step slice_synthesis make synth-slice
step slice_equivalence make equiv-slice
step slice_placement make place-slice
step slice_placed_check make check-placed-slice
step slice_placed_check_rejects make check-placed-selftest
step slice_floorplan make check-floorplan
step slice_floorplan_rejects make check-floorplan-selftest
step slice_early signoff run signoff/ssb_slice.toml --early build/ssb_slice/placed.def --out "$out/slice_early"

# Top: views of the placed slice, synthesis and global placement
step top_placement make views-slice synth-top place-top
step top_floorplan make check-floorplan-top
step top_floorplan_rejects make check-floorplan-top-selftest
step top_early signoff run signoff/ssb_top.toml --early build/ssb_top/placed.def \
    -D slice_views=build/ssb_top/views/ssb_slice.place --out "$out/top_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
