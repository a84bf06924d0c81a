#!/bin/bash
# Gate-level activity of one testbench run over its stepping window, written as SAIF.
# Usage: tools/activity.sh NAME "PLUSARGS" OUT_DIR TOP_NETLIST PARTITION_NETLIST
set -euo pipefail

name=$1
plusargs=$2
out=$3
top_netlist=$4
partition_netlist=$5
period_ns=${WSA_PERIOD_NS:-10}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
rm -f "$out/window.txt" "$out/activity.saif"
for file in "$top_netlist" "$partition_netlist"; do
    [ -s "$file" ] || { echo "activity: no netlist $file"; exit 1; }
done

cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$partition_netlist
$top_netlist
model/render_model_pkg.sv
tb/compositor_ports_pkg.sv
tb/lourmarin_vr_tb.sv
scripts/wsa_window.sv
FILES

# The netlists start from X, with the kit's cell models and no specify blocks. The window
# marker runs beside the testbench as a second top and only reads it.
simulate() {
    timeout "${WSA_TIMEOUT:-900}" poppy sim -f "$out/files.f" -I tb --top lourmarin_vr_tb --top wsa_window -nospecify \
        --threads "${THREADS:-4}" --seed 1 $plusargs +period_ns="$period_ns" "$@"
}

# WINDOW
# A whole run first, which must pass, to find the window's edges.
simulate > "$out/window.log" 2>&1 && status=0 || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/window.log"; then
    grep -E "ERROR|BENCH" "$out/window.log" | head -10
    echo "activity: $name did not pass on the netlist (exit $status)"
    exit 1
fi
start_ns=$(awk '/^WSA WINDOW start_ns/ { print $4 }' "$out/window.log")
marker_start=$start_ns
end_ns=$(awk '/^WSA WINDOW end_ns/ { print $4 }' "$out/window.log")
if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
    echo "activity: $name has no stepping window (no plane 2 or no image)"
    exit 1
fi

# The virus's window is the one that its run prints, which must agree with the marker.
figure_start=$(awk '/^FIGURE virus_start_ns/ { print $3 }' "$out/window.log")
figure_end=$(awk '/^FIGURE virus_end_ns/ { print $3 }' "$out/window.log")
if [ -n "$figure_start" ] && [ -n "$figure_end" ]; then
    awk -v a="$start_ns" -v b="$figure_start" -v c="$end_ns" -v d="$figure_end" \
        'BEGIN { exit !((a - b) ^ 2 <= 1 && (c - d) ^ 2 <= 1) }' \
        || { echo "activity: $name window $start_ns to $end_ns ns, but the run prints $figure_start to $figure_end ns"; exit 1; }
    start_ns=$figure_start
    end_ns=$figure_end
fi

# A window given from outside replaces the run's own.
if [ -n "${WSA_WINDOW_NS:-}" ]; then
    read -r start_ns end_ns <<< "$WSA_WINDOW_NS"
    echo "activity: $name window set to $start_ns to $end_ns ns"
fi

# ACTIVITY
# The same run again, counted from the window's start and stopped at its end. Times are in
# the simulator's ticks, which are picoseconds here.
from_ps=$(awk -v t="$start_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
to_ps=$(awk -v t="$end_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
simulate --activity "$out/activity.saif" --activity-from "$from_ps" -timeout "$to_ps" > "$out/activity.log" 2>&1 \
    && status=0 || status=$?
if grep -qE "ERROR|BENCH FAIL|ssertion" "$out/activity.log"; then
    grep -E "ERROR|BENCH FAIL|ssertion" "$out/activity.log" | head -5
    echo "activity: $name failed inside its window (exit $status)"
    exit 1
fi
# A second run that drifts from the first would count another window, so the marks that it
# reached before the stop must be the first run's.
grep "^WSA WINDOW" "$out/activity.log" > "$out/marks.second" || true
grep "^WSA WINDOW" "$out/window.log" | head -n "$(wc -l < "$out/marks.second")" > "$out/marks.first"
if ! cmp -s "$out/marks.first" "$out/marks.second" || { [ -z "${WSA_WINDOW_NS:-}" ] && ! grep -q "start_ns $marker_start\$" "$out/marks.second"; }; then
    echo "activity: $name does not repeat its first run's window marks"
    exit 1
fi
duration=$(awk '/^\(DURATION/ { gsub(/\)/, "", $2); print $2; exit }' "$out/activity.saif" 2>/dev/null || true)
# The file's duration ends at the last event before the stop, so it may fall short by less than a cycle.
if [ -z "$duration" ] || [ "$duration" -gt "$((to_ps - from_ps))" ] || [ "$duration" -le "$((to_ps - from_ps - period_ns * 1000))" ]; then
    echo "activity: $name trace covers ${duration:-nothing} ps, not the window's $((to_ps - from_ps)) ps (exit $status)"
    exit 1
fi
printf "%s %s %s %s\n" "$name" "$start_ns" "$end_ns" "$period_ns" > "$out/window.txt"
echo "activity: $name window $start_ns to $end_ns ns, $(( (to_ps - from_ps) / (period_ns * 1000) )) cycles"
