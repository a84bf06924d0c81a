#!/bin/bash
# Power of each run at the typical corner, from its activity on the cell pins.
# Usage: tools/power.sh OUT_DIR TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF NAME,SAIF...
set -euo pipefail

out=$1
top_netlist=$2
partition_netlist=$3
top_spef=$4
partition_spef=$5
shift 5

mkdir -p "$out"
rm -f "$out/power.tsv"
for file in "$top_netlist" "$partition_netlist" "$top_spef" "$partition_spef"; do
    [ -s "$file" ] || { echo "power: no input $file"; exit 1; }
done

POWER_TOP_NETLIST=$top_netlist POWER_PARTITION_NETLIST=$partition_netlist \
POWER_TOP_SPEF=$top_spef POWER_PARTITION_SPEF=$partition_spef \
POWER_TABLE=$out/power.tsv POWER_REPORTS=$out POWER_RUNS="$*" \
    timeout "${POWER_TIMEOUT:-900}" laypnr -exit -threads "${THREADS:-4}" scripts/virus_power.tcl > "$out/power.log" 2>&1 \
    || { grep -E "ERROR|Error" "$out/power.log" | head -5; echo "power: the session failed"; exit 1; }
grep "^power: " "$out/power.log"
[ -s "$out/power.tsv" ]
