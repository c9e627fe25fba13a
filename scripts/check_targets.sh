#!/usr/bin/env bash
# Targets of the whole block that the sign-off command does not measure
set -uo pipefail
cd "$(dirname "$0")/.."

for name in SLICE_NETLIST TOP_NETLIST SLICE_FLOORPLAN_LOG TOP_FLOORPLAN_LOG BENCH_LOG CLOCK_TREE LAYOUTS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL setup: $name is not given"
        exit 1
    fi
done
for file in "$SLICE_NETLIST" "$TOP_NETLIST" "$SLICE_FLOORPLAN_LOG" "$TOP_FLOORPLAN_LOG" "$BENCH_LOG"; do
    if [ ! -s "$file" ]; then
        echo "FAIL setup: $file is missing or empty"
        exit 1
    fi
done
allow_miss=${ALLOW_MISS:-0}
failures=0
misses=0
judge() {
    if [ "$1" = PASS ]; then
        echo "PASS $2"
    else
        echo "FAIL $2"
        failures=$((failures + 1))
    fi
}

# Vt mix over all levels: eight slices and the top
slices=$(grep -c -E '^ ssb_slice ' "$TOP_NETLIST")
count_cells() {
    # standard cells by threshold: LVT, SLVT, any other
    awk '/^ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / {
             split($1, part, "_ASAP7_75t_")
             if (part[2] == "L") lvt++; else if (part[2] == "SL") slvt++; else other++
         }
         END { printf "%d %d %d\n", lvt, slvt, other }' "$1"
}
read -r slice_lvt slice_slvt slice_other < <(count_cells "$SLICE_NETLIST")
read -r top_lvt top_slvt top_other < <(count_cells "$TOP_NETLIST")
all=$(( slices * (slice_lvt + slice_slvt + slice_other) + top_lvt + top_slvt + top_other ))
slvt=$(( slices * slice_slvt + top_slvt ))
if [ "$slices" -ne 8 ] || [ "$all" -eq 0 ]; then
    judge FAIL "SLVT share: $slices slices and $all cells found in the netlists"
else
    share=$(awk -v slvt="$slvt" -v all="$all" 'BEGIN { printf "%.1f", 100 * slvt / all }')
    verdict=$(awk -v share="$share" 'BEGIN { print (share <= 28.0 ? "PASS" : "FAIL") }')
    judge "$verdict" "SLVT share: $share% ($slvt of $all cells; slice $slice_slvt of $((slice_lvt + slice_slvt + slice_other)) x $slices, top $top_slvt of $((top_lvt + top_slvt + top_other))), target at most 28%"
    if [ $((slice_other + top_other)) -ne 0 ]; then
        echo "INFO $((slice_other + top_other)) cells of another threshold counted as not SLVT"
    fi
fi

# Floorplan figures, as the floorplan check measures them
from_floorplan_check() {
    local log=$1 label=$2 line
    line=$(grep -E "^(PASS|FAIL) $label: " "$log")
    if [ "$(grep -c -E "^(PASS|FAIL) $label: " "$log")" -ne 1 ]; then
        judge FAIL "$label: no single result in $log"
    else
        judge "${line%% *}" "${line#* }"
    fi
}
from_floorplan_check "$SLICE_FLOORPLAN_LOG" utilization
from_floorplan_check "$TOP_FLOORPLAN_LOG" channels
from_floorplan_check "$TOP_FLOORPLAN_LOG" outline
from_floorplan_check "$TOP_FLOORPLAN_LOG" "pin sides"

# Kernel read to accumulator write: the slice's assertion with its bound,
# and a bench run that evaluated it
assertion=$(sed -n '/a_kernel_to_bank: assert property/,/;$/p' rtl/ssb_slice.v)
if ! grep -q -E 'KERNEL_TO_BANK <= 11\)' <<< "$assertion"; then
    judge FAIL "kernel-to-bank latency: a_kernel_to_bank with the bound KERNEL_TO_BANK <= 11 not found in rtl/ssb_slice.v"
elif [ "$(tail -1 "$BENCH_LOG")" != "EXIT 0" ] || ! grep -q -x 'BENCH PASS' "$BENCH_LOG" ||
     grep -q -i 'assertion failed' "$BENCH_LOG"; then
    judge FAIL "kernel-to-bank latency: the bench run with assertions did not pass, see $BENCH_LOG"
    grep -i -m 3 'assert' "$BENCH_LOG" | sed 's/^/    /'
else
    bound=$(sed -n -E 's/.*localparam KERNEL_TO_BANK = ([0-9]+);.*/\1/p' rtl/ssb_slice.v)
    judge PASS "kernel-to-bank latency: a_kernel_to_bank holds $bound cycles against the bound of 11, bench $(grep -m 1 -o 'test [a-z_]*' "$BENCH_LOG") passed with assertions"
fi

# Clock at the port registers, flat across both levels. Each port register
# must be within 5% of the period of its clock's mean arrival, the sign-off
# command's bar for ASAP7, and the slices' hop registers are shown beside them.
if [ "$CLOCK_TREE" != 1 ]; then
    echo "MISS skew and insertion delay at port registers: not built (a level without a clock tree among $LAYOUTS)"
    misses=$((misses + 1))
else
    for log in $PORT_CLOCK_LOGS; do
        unknown=$(grep -E '^\[WARNING (STA|ORD|ODB|EST)-' "$log" | grep -c -v -E 'STA-3192|STA-3366')
        if [ ! -s "$log" ] || [ "$(tail -1 "$log")" != "EXIT 0" ] || grep -q -E '^(\[ERROR|Error|ERROR)' "$log" ||
           [ "$unknown" -ne 0 ] || ! grep -q "^LATENCY port " "$log"; then
            judge FAIL "clock at the port registers: the timer run did not finish cleanly, see $log"
            grep -E '^(\[ERROR|Error|ERROR|\[WARNING)' "$log" | head -3 | sed 's/^/    /'
            continue
        fi
        number='-?[0-9]+\.[0-9]'
        pattern="^LATENCY (port|hop) ([a-z_]+) ([a-z]+) registers ([0-9]+) mean ($number) min ($number) max ($number) deviation ($number) period ($number)$"
        while read -r line; do
            if ! [[ $line =~ $pattern ]]; then
                judge FAIL "clock at the port registers: line not understood in $log: $line"
                continue
            fi
            group=${BASH_REMATCH[1]} clock=${BASH_REMATCH[2]} corner=${BASH_REMATCH[3]} count=${BASH_REMATCH[4]}
            mean=${BASH_REMATCH[5]} low=${BASH_REMATCH[6]} high=${BASH_REMATCH[7]}
            deviation=${BASH_REMATCH[8]} period=${BASH_REMATCH[9]}
            text="clock at the $group registers, $clock $corner: $count registers, insertion $mean ps (min $low, max $high), skew $deviation ps from the mean"
            if [ "$group" != port ]; then
                echo "INFO $text"
                continue
            fi
            verdict=$(awk -v deviation="$deviation" -v period="$period" 'BEGIN { print (deviation <= 0.05 * period ? "PASS" : "FAIL") }')
            judge "$verdict" "$text, target at most $(awk -v period="$period" 'BEGIN { printf "%.1f", 0.05 * period }') ps"
        done < <(grep '^LATENCY ' "$log")
    done
fi

if [ "$failures" -ne 0 ]; then
    echo "check-targets: $failures failed, $misses missed"
    exit 1
fi
if [ "$misses" -ne 0 ]; then
    if [ "$allow_miss" != 1 ]; then
        echo "check-targets: $misses missed"
        exit 1
    fi
    echo "check-targets: $misses missed, allowed (ALLOW_MISS=1)"
    exit 0
fi
echo "check-targets: every target met"
