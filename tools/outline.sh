#!/bin/bash
# Outline targets of one level, measured from its DEF.
# Usage: tools/outline.sh LEVEL DEF OUT_DIR [PARTITION_LEF]
set -euo pipefail

level=$1
def=$2
out=$3
lef=${4:-}

mkdir -p "$out"
for file in "$def" $lef; do
    [ -s "$file" ] || { echo "outline: no layout $file"; exit 1; }
done

OUTLINE_LEVEL=$level OUTLINE_DEF=$def OUTLINE_PARTITION_LEF=$lef \
    timeout "${OUTLINE_TIMEOUT:-600}" laypnr -exit -threads 1 scripts/check_outline.tcl > "$out/$level.log" 2>&1 && status=0 || status=$?
grep -E "^(PASS|FAIL|INFO) |^OUTLINE|rror" "$out/$level.log"
[ "$status" -eq 0 ] && grep -q "^OUTLINE PASS $level" "$out/$level.log"
