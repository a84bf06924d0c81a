#!/bin/bash
# Copies the top's DEF with one partition moved east, which widens one channel past its limit.
# Usage: tests/cases/outline_moved_partition.sh DEF COPY [INSTANCE] [MICRONS]
set -euo pipefail

source=$1
target=$2
instance=${3:-u_compositor_2}
shift_um=${4:-60}

mkdir -p "$(dirname "$target")"
awk -v instance="$instance" -v shift_um="$shift_um" '
    /^UNITS DISTANCE MICRONS/ { dbu = $4 }
    $1 == "-" && $2 == instance && /\( -?[0-9]+ -?[0-9]+ \)/ && !moved {
        for (i = 1; i <= NF; i++) {
            if ($i == "(") {
                $(i + 1) += shift_um * dbu
                moved = 1
                break
            }
        }
    }
    { print }
    END { if (!moved) exit 1 }
' "$source" > "$target" || { echo "moved partition: no $instance in $source"; exit 1; }
echo "moved partition: $instance $shift_um um east in $target"
