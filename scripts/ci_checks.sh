#!/usr/bin/env bash
# Landing checks: each step logs to build/ci/STEP.log and counts as passed or failed
# Four lanes run side by side, each its steps in order: the top's function,
# the slice's function and the own bench runs, the ECO revision, and the
# layout steps. No two lanes write the same files. Every function step judges
# coverage beside the bench, so a revision whose bench leaves its RTL
# unreached fails the landing.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out/results"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/results/$name"
    else
        { echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
          tail -25 "$out/$name.log" | sed 's/^/    /'; } | tee "$out/results/$name"
    fi
}

# Function: bench, coverage and mutants on the top; bench and coverage of the
# 1.15 GHz grade
top_lane() {
    step top_function signoff run signoff/ssb_top.toml --only lock,design,bench,coverage,mutants -j 5 \
        -D slice_views=build/ssb_top/views/ssb_slice.place --out "$out/top_function"
    step grade_top_function signoff run signoff/ssb_top_fast.toml --only lock,design,bench,coverage -j 3 \
        -D slice_views=build/ssb_top/views/ssb_slice.place --out "$out/grade_top_function"
}

# Function: bench and coverage on the slice at both grades, own bench runs
slice_lane() {
    step slice_function signoff run signoff/ssb_slice.toml --only lock,design,bench,coverage -j 3 --out "$out/slice_function"
    step grade_slice_function signoff run signoff/ssb_slice_fast.toml --only lock,design,bench,coverage -j 3 \
        --out "$out/grade_slice_function"
    step four_state make four-state random-start
    step bank_probes make bank-probes bank-probes-selftest
}

# ECO revision: the patched copy, its bench and coverage on both levels, its
# rounding checks; the grade's ECO revision: its patched copy, bench and
# coverage at 869 ps; ECO 2 alone on the base's RTL, the revision of the
# stepping with spare cells
eco_lane() {
    step eco_copy make eco-rtl-eco
    step eco_slice_function signoff run signoff/ssb_slice_eco.toml --only lock,design,bench,coverage -j 3 \
        --out "$out/eco_slice_function"
    step eco_top_function signoff run signoff/ssb_top_eco.toml --only lock,design,bench,coverage -j 3 \
        --out "$out/eco_top_function"
    step eco_rounding make eco-rounder-check eco-rounder-check-selftest eco-lane-check eco-lane-check-selftest \
        eco-even-cases eco-even-selftest
    step grade_eco_copy make GRADE=fast eco-rtl-eco
    step grade_eco_slice_function signoff run signoff/ssb_slice_fast_eco.toml --only lock,design,bench,coverage -j 3 \
        --out "$out/grade_eco_slice_function"
    step spare_eco_copy make STEPPING=spare eco-rtl-eco
    step spare_eco_slice_function signoff run signoff/ssb_slice_spare_eco2.toml --only lock,design,bench,coverage -j 3 \
        --out "$out/spare_eco_slice_function"
}

# Slice and top layout through global placement; the slice's netlists from
# synthesis and from the placed layout (scan flops swapped in, chains
# stitched), and the top's from its placed layout, proven equal to the RTL,
# and each proof after placement seen to reject a netlist with two pins of
# one scan flop swapped
layout_lane() {
    step slice_synthesis make synth-slice THREADS=4
    step slice_equivalence make equiv-slice THREADS=4
    step slice_placement make place-slice THREADS=4
    step slice_placed_equivalence make equiv-placed-slice THREADS=4
    step slice_placed_equivalence_rejects make equiv-placed-selftest THREADS=4
    step slice_placed_check make check-placed-slice
    step slice_placed_check_rejects make check-placed-selftest
    step slice_floorplan make check-floorplan
    step slice_floorplan_rejects make check-floorplan-selftest
    step slice_early signoff run signoff/ssb_slice.toml --early build/ssb_slice/placed.def -j 4 --out "$out/slice_early"
    step top_placement make views-slice synth-top place-top THREADS=4
    step top_placed_equivalence make equiv-placed-top THREADS=4
    step top_placed_equivalence_rejects make equiv-placed-top-selftest THREADS=4
    step top_floorplan make check-floorplan-top
    step top_floorplan_rejects make check-floorplan-top-selftest
    step top_early signoff run signoff/ssb_top.toml --early build/ssb_top/placed.def -j 4 \
        -D slice_views=build/ssb_top/views/ssb_slice.place --out "$out/top_early"
}

top_lane &
slice_lane &
eco_lane &
layout_lane &
wait

steps=(top_function grade_top_function slice_function grade_slice_function four_state bank_probes eco_copy eco_slice_function eco_top_function eco_rounding
       grade_eco_copy grade_eco_slice_function spare_eco_copy spare_eco_slice_function
       slice_synthesis slice_equivalence slice_placement slice_placed_equivalence slice_placed_equivalence_rejects
       slice_placed_check slice_placed_check_rejects
       slice_floorplan slice_floorplan_rejects slice_early top_placement top_placed_equivalence
       top_placed_equivalence_rejects top_floorplan top_floorplan_rejects top_early)
passed=0
failed=0
for name in "${steps[@]}"; do
    if [ -f "$out/results/$name" ] && head -1 "$out/results/$name" | grep -q '^PASS '; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ -f "$out/results/$name" ] || echo "FAIL $name: no result"
    fi
done
echo "$passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
