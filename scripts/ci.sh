#!/usr/bin/env bash
# Runs the landing checks in order and ends with a passed and failed count.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name"
    fi
}

# A check that must fail, and fail for the named reason.
fails_with() {
    local expected=$1
    shift
    local log
    log=$(mktemp)
    if "$@" > "$log" 2>&1; then
        echo "the check passed on a layout it must reject"
        rm -f "$log"
        return 1
    fi
    grep -q -- "$expected" "$log"
    local found=$?
    grep -- "$expected" "$log" | head -3
    rm -f "$log"
    return $found
}

# FUNCTION
step "top lock, design, bench, coverage and mutants" \
    signoff run signoff/lourmarin_vr.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/ci/top_function
step "partition lock, design and bench" \
    signoff run signoff/compositor.toml --only lock,design,bench -j "$THREADS" --out build/ci/compositor_function

# PARTITION FLOW THROUGH PLACEMENT
step "partition synthesis, floorplan, power grid and placement" make place-compositor
step "partition netlist equal to the RTL" make equiv-compositor
step "partition floorplan and scan targets" make check-compositor
step "floorplan check rejects an unmirrored ray bank" \
    fails_with "FAIL" make check-fault-compositor
step "partition early sign-off" make early-compositor

# TOP
step "partition views and top synthesis" make views-compositor synth-lourmarin_vr
step "top early sign-off" \
    signoff run signoff/lourmarin_vr.toml --early build/lourmarin_vr/1_synth.v --out build/ci/top_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
