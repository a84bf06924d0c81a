#!/bin/bash
# Flat timing of the top with its partitions' netlists, one router session a mode and corner.
# Usage: tools/flat_timing.sh OUT_DIR, with the FLAT_* inputs that scripts/checks.mk sets
set -uo pipefail

out=$1
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
mkdir -p "$out"
rm -f "$out"/*.result "$out"/func_* "$out"/shift_*

for file in "$FLAT_TOP_NETLIST" "$FLAT_PARTITION_NETLIST"; do
    [ -s "$file" ] || { echo "flat: no netlist $file"; exit 1; }
done

# PARASITICS
# Extracted files where they are given, else wires estimated from each level's placement.
for corner in $corners; do
    top_spef=FLAT_TOP_SPEF_$corner
    partition_spef=FLAT_PARTITION_SPEF_$corner
    if [ -z "${!top_spef:-}" ]; then
        tools/estimate_spef.sh lourmarin_vr "$FLAT_TOP_ODB" "$out/lourmarin_vr_estimate.spef" "$FLAT_PARTITION_LIB" || exit 1
        declare "$top_spef=$out/lourmarin_vr_estimate.spef"
    fi
    if [ -z "${!partition_spef:-}" ]; then
        tools/estimate_spef.sh compositor "$FLAT_PARTITION_ODB" "$out/compositor_estimate.spef" || exit 1
        declare "$partition_spef=$out/compositor_estimate.spef"
    fi
    for file in "${!top_spef}" "${!partition_spef}"; do
        [ -s "$file" ] || { echo "flat: no parasitics $file"; exit 1; }
    done
done

# SESSIONS
# One mode and corner each, side by side, since one corner loaded at a time is what sign-off times.
for mode in $modes; do
    for corner in $corners; do
        top_spef=FLAT_TOP_SPEF_$corner
        partition_spef=FLAT_PARTITION_SPEF_$corner
        (
            FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_SPEF=${!top_spef} FLAT_PARTITION_SPEF=${!partition_spef} \
            FLAT_REPORT=$out/${mode}_$corner.rpt \
                timeout "${FLAT_TIMEOUT:-900}" laypnr -exit -threads 1 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
            echo $? > "$out/${mode}_$corner.result"
        ) &
    done
done
wait

# RESULTS
failed=0
printf "%-6s %-5s %10s %10s  %s\n" mode corner setup_ns hold_ns result
for mode in $modes; do
    for corner in $corners; do
        log=$out/${mode}_$corner.log
        line=$(grep "^flat: mode $mode corner $corner" "$log" 2>/dev/null)
        verdict=$(grep -o "^FLAT TIMING [A-Z]*" "$log" 2>/dev/null | awk '{print $3}')
        status=$(cat "$out/${mode}_$corner.result" 2>/dev/null || echo none)
        if [ -z "$line" ] || [ -z "$verdict" ]; then
            printf "%-6s %-5s %10s %10s  %s\n" "$mode" "$corner" - - "NO RESULT (exit $status)"
            grep -iE "error|^flat:" "$log" | head -5
            failed=1
            continue
        fi
        setup=$(echo "$line" | awk '{for (i = 1; i < NF; i++) if ($i == "setup") print $(i + 1)}')
        hold=$(echo "$line" | awk '{for (i = 1; i < NF; i++) if ($i == "hold") print $(i + 1)}')
        printf "%-6s %-5s %10s %10s  %s\n" "$mode" "$corner" "$setup" "$hold" "$verdict"
        for check in setup hold; do
            slack=${!check}
            if [ "${slack#-}" != "$slack" ]; then
                echo "flat: $mode $corner $check slack $slack ns"
                grep "^flat: worst $check path" "$log"
            fi
        done
        grep "^flat: boundary" "$log"
        grep "port budgets count from" "$log"
        grep "timed drivers without parasitics" "$log" | grep -v "^flat: 0 "
        [ "$verdict" = PASS ] && [ "$status" = 0 ] || failed=1
    done
done
clocks=$(grep -h -o "clocks [a-z]*" "$out"/*.log | sort -u | awk '{print $2}')
echo "flat: clocks $clocks"
grep -h "^flat: cell Liberty" "$out"/*.log | sort -u
[ "$failed" -eq 0 ] && echo "FLAT TIMING PASS" || echo "FLAT TIMING FAIL"
[ "$failed" -eq 0 ]
