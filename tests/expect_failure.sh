#!/bin/bash
# Runs a check that must fail, and passes only when it fails with the expected message.
# Usage: tests/expect_failure.sh MESSAGE COMMAND...
set -uo pipefail

expected=$1
shift
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
    echo "EXPECTED FAILURE MISSING: the check passed on a faulty input"
    rm -f "$log"
    exit 1
fi
if ! grep -qF -- "$expected" "$log"; then
    echo "EXPECTED FAILURE MISSING: the check failed (exit $status) without \"$expected\""
    rm -f "$log"
    exit 1
fi
rm -f "$log"
echo "EXPECTED FAILURE SEEN: \"$expected\" (exit $status)"
