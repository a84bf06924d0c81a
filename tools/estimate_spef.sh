#!/bin/bash
# Parasitics estimated from one level's placement, written as SPEF.
# Usage: tools/estimate_spef.sh LEVEL ODB SPEF [PARTITION_LIB]
set -euo pipefail

level=$1
odb=$2
spef=$3
lib=${4:-}

[ -s "$odb" ] || { echo "flat: no layout $odb to estimate $level from"; exit 1; }
if [ -s "$spef" ] && [ "$spef" -nt "$odb" ]; then
    exit 0
fi
echo "flat: no extracted parasitics for $level, wires estimated from the placement in $odb"
mkdir -p "$(dirname "$spef")"
ESTIMATE_ODB=$odb ESTIMATE_SPEF=$spef ESTIMATE_PARTITION_LIB=$lib \
    timeout 600 laypnr -exit -threads 1 scripts/estimate_spef.tcl > "${spef%.spef}.log" 2>&1 \
    || { tail -5 "${spef%.spef}.log"; rm -f "$spef"; exit 1; }
[ -s "$spef" ]
