#!/bin/bash
# Copies a sign-off run's functional timing at the slow corner with its worst setup slack recorded
# SHIFT_NS better than the timing gives. Layout, parasitics and Liberty are linked, not copied.
# Usage: tests/cases/paths_shifted_slack.sh SIGNOFF COPY [SHIFT_NS]
set -euo pipefail

source=$(realpath "$1")
target=$2
shift_ns=${3:-0.002}

script=$(grep -l '"SIGNOFF_ROLE" "slow"' "$source"/timing/func/*/sta.tcl | head -1)
[ -n "$script" ] || { echo "shifted slack: no slow timing of mode func in $source"; exit 1; }
corner=$(basename "$(dirname "$script")")

rm -rf "$target"
mkdir -p "$target/timing/func/$corner"
for folder in layout parasitics liberty; do
    ln -s "$source/$folder" "$target/$folder"
done
cp "$script" "$target/timing/func/$corner/sta.tcl"
awk -F '\t' -v OFS='\t' -v shift_ns="$shift_ns" '
    $1 == "worst" && $2 == "max" { $3 = sprintf("%.6f", $3 + shift_ns); shifted = 1 }
    { print }
    END { if (!shifted) exit 1 }
' "$source/timing/func/$corner/sta.tsv" > "$target/timing/func/$corner/sta.tsv" \
    || { echo "shifted slack: no worst setup slack in $source/timing/func/$corner/sta.tsv"; exit 1; }
echo "shifted slack: worst setup slack of func $corner raised by $shift_ns ns in $target"
