#!/bin/bash
# Four-state simulation of the top after its resets, on the RTL or on netlists.
# Usage: tools/xcheck.sh DESIGN_LIST OUT_DIR
set -euo pipefail

design=$1
out=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
while read -r file; do
    [ -s "$file" ] || { echo "xcheck: no source $file"; exit 1; }
done < "$design"

cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$(cat "$design")
tests/xcheck_tb.sv
FILES

# Registers start unknown. The kit's cells run without their specify blocks.
timeout "${XCHECK_TIMEOUT:-600}" poppy sim -f "$out/files.f" --top xcheck_tb -nospecify --threads "${THREADS:-4}" --seed 1 \
    > "$out/sim.log" 2>&1 && status=0 || status=$?
grep -iE "^xcheck:|XCHECK|error" "$out/sim.log" | head -20
echo "xcheck: simulator exit $status"
[ "$status" -eq 0 ] && grep -q "^XCHECK PASS" "$out/sim.log"
