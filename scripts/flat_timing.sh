#!/usr/bin/env bash
# Flat timing of the top in both modes at the slow and fast corners, in two
# readings of the same timer: 'flow', as the flow's repair reads the gates
# (inputs of a gate that carry one signal switching together, which adds
# delay to adders), and 'plain', each timing arc alone from its Liberty table
# as the sign-off run times them (the commands of PLAIN_ARCS_SCRIPT). Every
# slack of both readings must be met.
set -uo pipefail
cd "$(dirname "$0")/.."

for name in TIMER PLAIN_ARCS_SCRIPT SDC_PREFIX SLOW_LIBERTY FAST_LIBERTY SLICE_NETLIST TOP_NETLIST SLICES SLICE_SPEF TOP_SPEF CLOCK_TREE SOURCES OUT; do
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

if [ ! -r "$PLAIN_ARCS_SCRIPT" ]; then
    echo "FAIL setup: $PLAIN_ARCS_SCRIPT is not there"
    exit 1
fi

failed=0
for reading in flow plain; do
for mode in func shift; do
    for corner in slow fast; do
        if [ "$reading" = flow ]; then log=$OUT/${mode}_$corner.log; setup_script=; else
            log=$OUT/${mode}_${corner}_plain.log; setup_script=$PLAIN_ARCS_SCRIPT; fi
        if [ "$corner" = slow ]; then liberty=$SLOW_LIBERTY; else liberty=$FAST_LIBERTY; fi
        LIBERTY="$liberty" SDC=$SDC_PREFIX.$mode.sdc MODE=$mode CORNER=$corner TIMER_SETUP="$setup_script" \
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
            echo "FAIL $reading $mode $corner: exit $status, $errors errors, $warnings warnings, see $log"
            grep -E "^(\[ERROR|Error|ERROR)|$counted_warnings" "$log" | grep -v -E "$judged_warnings" | head -5 | sed 's/^/    /'
            echo "$reading $mode $corner $figures failed" >> "$results"
            failed=1
        elif [ -n "$setup_script" ] && ! grep -q -x "TIMER SETUP $setup_script" "$log"; then
            echo "FAIL $reading $mode $corner: the run did not read $setup_script"
            echo "$reading $mode $corner $figures failed" >> "$results"
            failed=1
        elif [ "$figures" = "- - - -" ]; then
            echo "FAIL $reading $mode $corner: result line not understood: ${result:-none}"
            echo "$reading $mode $corner $figures failed" >> "$results"
            failed=1
        else
            echo "$reading $mode $corner $figures clean" >> "$results"
        fi
    done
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
    printf '%-7s %-6s %-6s %12s %12s %12s %12s  %s\n' reading mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" run
    while read -r reading mode corner setup setup_total hold hold_total run; do
        printf '%-7s %-6s %-6s %12s %12s %12s %12s  %s\n' "$reading" "$mode" "$corner" "$setup" "$setup_total" "$hold" "$hold_total" "$run"
    done < "$results"
    echo
    echo "flow: gates whose inputs carry one signal are timed as switching together, as the"
    echo "flow's repair times them; plain: each arc alone from its table, as the sign-off run."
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
while read -r reading mode corner setup setup_total hold hold_total run; do
    for check in setup hold; do
        slack=${!check}
        if [[ $slack == -* ]]; then
            missed=1
            echo "MISS $check $reading $mode $corner: worst slack $slack ps" | tee -a "$summary"
        fi
    done
    if [[ $setup == -* || $hold == -* ]]; then
        if [ "$reading" = flow ]; then log=$OUT/${mode}_$corner.log; else log=$OUT/${mode}_${corner}_plain.log; fi
        sed -n '/^MISSED BEGIN$/,/^MISSED END$/p' "$log" | grep -E 'VIOLATED' | head -20 \
            | sed "s/^/    $reading $mode $corner: /" | tee -a "$summary"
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
