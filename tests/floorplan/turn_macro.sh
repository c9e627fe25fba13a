#!/bin/sh
# Writes a copy of a slice DEF with its first kernel memory turned by 90 degrees (W),
# an orientation that the floorplan check must reject.
set -eu
source_def=$1
target_def=$2
awk '
    !done && / fakeram_256x64 \+ (FIXED|PLACED|FIRM) \(/ {
        sub(/\) (N|S|FN|FS) /, ") W ")
        done = 1
    }
    { print }
    END { if (!done) exit 1 }
' "$source_def" > "$target_def"
