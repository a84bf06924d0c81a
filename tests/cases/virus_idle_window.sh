#!/bin/bash
# Counts the virus run's activity from 2 us to the first word of its volume, where the core only
# waits, in place of its stepping window.
# Usage: tests/cases/virus_idle_window.sh VIRUS_RUN_DIR OUT_DIR TOP_NETLIST PARTITION_NETLIST
set -euo pipefail

run=$1
out=$2

volume_ns=$(awk '/^WSA WINDOW volume_ns/ { print $4 }' "$run/window.log" 2>/dev/null || true)
[ -n "$volume_ns" ] || { echo "idle window: no volume start in $run/window.log"; exit 1; }
WSA_WINDOW_NS="2000 $volume_ns" tools/activity.sh virus "+test=virus" "$out" "$3" "$4"
