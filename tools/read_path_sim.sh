#!/bin/bash
# Read path counts of the top's RTL over per-strip stop patterns.
# Usage: tools/read_path_sim.sh SOURCE_LIST PATTERNS OUT_DIR [PLUSARGS...]
set -euo pipefail

design=$1
patterns=$2
out=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
rm -f "$out/rtl_counts.txt"
[ -s "$patterns" ] || { echo "read path sim: no pattern file $patterns"; exit 1; }
while read -r file; do
    [ -s "$file" ] || { echo "read path sim: no source $file"; exit 1; }
done < "$design"

cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$(cat "$design")
FILES

timeout "${READ_PATH_TIMEOUT:-1800}" poppy sim -f "$out/files.f" --top read_path_tb -nospecify --threads "${THREADS:-3}" --seed 1 \
    +patterns="$patterns" "$@" > "$out/sim.log" 2>&1 && status=0 || status=$?
grep "^rtl " "$out/sim.log" > "$out/rtl_counts.txt" || true
grep -E "^(ERROR|READ PATH BENCH)" "$out/sim.log" | head -20 || true
echo "read path sim: simulator exit $status"
[ "$status" -eq 0 ] && grep -q "^READ PATH BENCH DONE" "$out/sim.log" && ! grep -q "^ERROR" "$out/sim.log"
