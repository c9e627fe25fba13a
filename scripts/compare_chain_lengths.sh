#!/usr/bin/env bash
# Chain lengths traced in the netlist against those that the floorplan check counted
set -euo pipefail
chains=$1
floorplan_log=$2

compared=0
while read -r verdict chain length; do
    if [ "$verdict" != PASS ]; then
        echo "FAIL chain $chain: the floorplan check fails it"
        exit 1
    fi
    if ! grep -q -x "chain $chain length $length invert [01]" "$chains"; then
        echo "FAIL chain $chain: the floorplan check counts $length flops, $chains has: $(grep "^chain $chain " "$chains" || echo nothing)"
        exit 1
    fi
    compared=$((compared + 1))
done < <(sed -n -E 's/^(PASS|FAIL) scan chain ([0-9]+): ([0-9]+) flops.*/\1 \2 \3/p' "$floorplan_log")

if [ "$compared" -eq 0 ]; then
    echo "FAIL no chain length in $floorplan_log"
    exit 1
fi
echo "chain lengths agree with the floorplan check on $compared chains"
