#!/bin/bash
# Runs a check that must fail, and passes only when it fails with the expected message.
# Usage: tests/expect_failure.sh MESSAGE COMMAND...
# A MESSAGE that starts with re: is an extended regular expression.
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
if [[ "$expected" == re:* ]]; then
    match=(grep -qE -- "${expected#re:}")
else
    match=(grep -qF -- "$expected")
fi
if ! "${match[@]}" "$log"; then
    echo "EXPECTED FAILURE MISSING: the check failed (exit $status) without \"$expected\""
    rm -f "$log"
    exit 1
fi
rm -f "$log"
echo "EXPECTED FAILURE SEEN: \"$expected\" (exit $status)"
