#!/usr/bin/env bash
# Flat timing of the top in both modes at the slow and fast corners
set -uo pipefail
cd "$(dirname "$0")/.."

for name in TIMER SDC_PREFIX SLOW_LIBERTY FAST_LIBERTY SLICE_NETLIST TOP_NETLIST SLICES SLICE_SPEF TOP_SPEF CLOCK_TREE SOURCES OUT; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL setup: $name is not given"
        exit 1
    fi
done
allow_miss=${ALLOW_MISS:-0}
mkdir -p "$OUT"
summary=$OUT/summary.txt
results=$OUT/results.txt
rm -f "$summary" "$results"

# Warnings of the timer and the database fail a run, but for the two on
# parasitics, which the run follows with its own search for loaded nets
# without parasitics.
counted_warnings='^\[WARNING (STA|ORD|ODB|EST)-'
judged_warnings='STA-3192|STA-3366'

failed=0
for mode in func shift; do
    for corner in slow fast; do
        log=$OUT/${mode}_$corner.log
        if [ "$corner" = slow ]; then liberty=$SLOW_LIBERTY; else liberty=$FAST_LIBERTY; fi
        LIBERTY="$liberty" SDC=$SDC_PREFIX.$mode.sdc MODE=$mode CORNER=$corner \
            $TIMER scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        errors=$(grep -c -E '^(\[ERROR|Error|ERROR)' "$log")
        warnings=$(grep -E "$counted_warnings" "$log" | grep -c -v -E "$judged_warnings")
        result=$(grep -E '^RESULT ' "$log")
        number='-?[0-9]+\.[0-9]'
        figures="- - - -"
        if [ "$(grep -c -E '^RESULT ' "$log")" -eq 1 ] &&
           [[ $result =~ ^RESULT\ $mode\ $corner\ setup\ ($number)\ ($number)\ hold\ ($number)\ ($number)$ ]]; then
            figures="${BASH_REMATCH[1]} ${BASH_REMATCH[2]} ${BASH_REMATCH[3]} ${BASH_REMATCH[4]}"
        fi
        if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$warnings" -ne 0 ]; then
            echo "FAIL $mode $corner: exit $status, $errors errors, $warnings warnings, see $log"
            grep -E "^(\[ERROR|Error|ERROR)|$counted_warnings" "$log" | grep -v -E "$judged_warnings" | head -5 | sed 's/^/    /'
            echo "$mode $corner $figures failed" >> "$results"
            failed=1
        elif [ "$figures" = "- - - -" ]; then
            echo "FAIL $mode $corner: result line not understood: ${result:-none}"
            echo "$mode $corner $figures failed" >> "$results"
            failed=1
        else
            echo "$mode $corner $figures clean" >> "$results"
        fi
    done
done

# Summary, with the figures of a failed run marked
{
    echo "Flat timing of ssb_top with $(wc -w <<< "$SLICES") slice copies"
    echo
    echo "$SOURCES"
    if [ "$CLOCK_TREE" = 1 ]; then
        echo "Clocks propagated through the trees of both levels."
    else
        echo "Clocks ideal, as a level has no clock tree."
    fi
    echo
    printf '%-6s %-6s %12s %12s %12s %12s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" run
    while read -r mode corner setup setup_total hold hold_total run; do
        printf '%-6s %-6s %12s %12s %12s %12s  %s\n' "$mode" "$corner" "$setup" "$setup_total" "$hold" "$hold_total" "$run"
    done < "$results"
    echo
    echo "Slacks in ps. A failed run's figures are not to be trusted, see its log in $OUT."
} > "$summary"
cat "$summary"
if [ "$failed" -ne 0 ]; then
    echo "flat timing: a timer run failed"
    exit 1
fi

# Misses
missed=0
while read -r mode corner setup setup_total hold hold_total run; do
    for check in setup hold; do
        slack=${!check}
        if [[ $slack == -* ]]; then
            missed=1
            echo "MISS $check $mode $corner: worst slack $slack ps" | tee -a "$summary"
        fi
    done
    if [[ $setup == -* || $hold == -* ]]; then
        sed -n '/^MISSED BEGIN$/,/^MISSED END$/p' "$OUT/${mode}_$corner.log" | grep -E 'VIOLATED' | head -20 \
            | sed "s/^/    $mode $corner: /" | tee -a "$summary"
    fi
done < "$results"

if [ "$missed" -ne 0 ]; then
    if [ "$allow_miss" = 1 ]; then
        echo "flat timing: misses allowed (ALLOW_MISS=1)"
        exit 0
    fi
    echo "flat timing: negative slack"
    exit 1
fi
echo "flat timing: every slack met"
