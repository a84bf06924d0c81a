#!/bin/bash
# One run of a testbench on the RTL.
# Usage: tools/bench.sh SOURCE_LIST TOP OUT_DIR PLUSARGS...
# BENCH_INCLUDES holds the include folders, separated by commas (tb by default).
set -euo pipefail

design=$1
top=$2
out=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
BENCH_INCLUDES=${BENCH_INCLUDES:-tb}

mkdir -p "$out"
while read -r file; do
    [ -s "$file" ] || { echo "bench: no source $file"; exit 1; }
done < "$design"

cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$(cat "$design")
FILES

includes=()
for folder in ${BENCH_INCLUDES//,/ }; do
    includes+=(-I "$folder")
done

timeout "${BENCH_TIMEOUT:-900}" poppy sim -f "$out/files.f" "${includes[@]}" --top "$top" -nospecify --threads "${THREADS:-4}" --seed 1 "$@" \
    > "$out/sim.log" 2>&1 && status=0 || status=$?
grep -E "^(ERROR|test |FIGURE|BENCH)" "$out/sim.log" | head -40 || true
echo "bench: simulator exit $status"
# The simulator's own warnings may follow the verdict.
[ "$status" -eq 0 ] && [ "$(grep "^BENCH" "$out/sim.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/sim.log"
