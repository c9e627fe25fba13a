#!/usr/bin/env bash
# Times one level of the hand-off in plain OpenSTA from its stand-alone
# constraints, each mode at each corner in a session of its own, and compares
# the worst slacks with the sign-off run of that level.
#   first on the sign-off run's parasitics: the constraints must give the
#   run's slack within TOLERANCE_NS (compared by scripts/compare_slack.py);
#   then on the hand-off's own parasitics, for the record only.
# Environment: DIR (the level's hand-off folder), NAME (ssb_slice or ssb_top),
# SLICE_VIEWS (the slice's Liberty views for a top, else empty), SIGNOFF_DIR,
# SLOW_LIBERTY, TYPICAL_LIBERTY, FAST_LIBERTY, TIMER (the OpenSTA command),
# TOLERANCE_NS, OUT (folder for the logs).
set -euo pipefail
: "${DIR:?}" "${NAME:?}" "${SIGNOFF_DIR:?}" "${SLOW_LIBERTY:?}" "${TYPICAL_LIBERTY:?}" "${FAST_LIBERTY:?}"
: "${TIMER:?}" "${TOLERANCE_NS:?}" "${OUT:?}"
SLICE_VIEWS=${SLICE_VIEWS:-}
rm -rf "$OUT"
mkdir -p "$OUT/signoff_rc" "$OUT/handoff_rc"
for file in "$DIR/$NAME.v" "$DIR/$NAME.spef" "$DIR/$NAME.func.sdc" "$DIR/$NAME.shift.sdc" "$SIGNOFF_DIR/report.json"; do
    test -s "$file" || { echo "handoff_check: FAIL missing $file"; exit 1; }
done
if grep -l -E '^[^#]*(source|at_mean_arrival)' "$DIR/$NAME.func.sdc" "$DIR/$NAME.shift.sdc"; then
    echo "handoff_check: FAIL the constraints above source a file or call a procedure"
    exit 1
fi

run() {  # mode corner view spef log
    local liberty
    case $2 in
        SS) liberty=$SLOW_LIBERTY ;;
        TT) liberty=$TYPICAL_LIBERTY ;;
        FF) liberty=$FAST_LIBERTY ;;
    esac
    if [ -n "$SLICE_VIEWS" ]; then liberty="$liberty $SLICE_VIEWS.$3.lib"; fi
    LIBERTY="$liberty" NETLIST="$DIR/$NAME.v" DESIGN="$NAME" SPEF="$4" SDC="$DIR/$NAME.$1.sdc" LABEL="$1/$2" \
        $TIMER -no_init -exit scripts/handoff_timing.tcl > "$5" 2>&1 || { tail -5 "$5"; exit 1; }
}

# Every session runs at once: twelve timers of one level, each on one core
for mode in func shift; do
    for pair in SS:slow TT:typical FF:fast; do
        corner=${pair%%:*}
        view=${pair##*:}
        test -s "$SIGNOFF_DIR/parasitics/$corner.spef" || { echo "handoff_check: FAIL missing $SIGNOFF_DIR/parasitics/$corner.spef"; exit 1; }
        run "$mode" "$corner" "$view" "$SIGNOFF_DIR/parasitics/$corner.spef" "$OUT/signoff_rc/$mode.$corner.log" &
        run "$mode" "$corner" "$view" "$DIR/$NAME.spef" "$OUT/handoff_rc/$mode.$corner.log" &
    done
done
failed=0
for job in $(jobs -p); do wait "$job" || failed=1; done
if [ "$failed" != 0 ]; then echo "handoff_check: FAIL a timing session failed"; exit 1; fi
for log in "$OUT"/handoff_rc/*.log; do
    test "$(grep -c '^slack ' "$log")" = 2 || { echo "handoff_check: FAIL $log has no setup and hold slack"; exit 1; }
done

echo "On the hand-off's own parasitics (for the record, not compared):"
grep -h '^slack ' "$OUT"/handoff_rc/*.log | sed 's/^/  /'
echo "On the sign-off run's parasitics, against the sign-off run:"
python3 scripts/compare_slack.py "$SIGNOFF_DIR/report.json" "$TOLERANCE_NS" "$OUT"/signoff_rc/*.log
