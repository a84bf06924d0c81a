#!/bin/bash
# Scan shift simulation of one level's netlist.
# Usage: tools/scan_shift.sh LEVEL NETLIST OUT_DIR [PARTITION_NETLIST]
set -euo pipefail

level=$1
netlist=$2
out=$3
partition_netlist=${4:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v

mkdir -p "$out"
for file in "$netlist" $partition_netlist; do
    [ -s "$file" ] || { echo "scan: no netlist $file"; exit 1; }
done

# CHAINS AND WRAPPER
if [ "$level" = compositor ]; then
    trace="--chains 2 --clock clk --high rst_n"
else
    trace="--chains 8 --clock tap_tck --high rst_n,reg_rst_n,tap_trst_n --partition-netlist $partition_netlist"
fi
python3 scripts/scan_chains.py --netlist "$netlist" --top "$level" --cells "$cells" $trace --wrapper "$out/scan_dut.sv"

# SIMULATION
# The netlist starts from X, with the kit's cell models and no specify blocks.
cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$cells
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$partition_netlist
$netlist
$out/scan_dut.sv
tests/scan_shift_tb.sv
FILES
timeout "${SCAN_TIMEOUT:-1200}" poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --threads "${THREADS:-4}" --seed 1 \
    > "$out/sim.log" 2>&1 && status=0 || status=$?
grep -iE "^scan:|SCAN SHIFT|error" "$out/sim.log" | head -40
echo "scan shift: simulator exit $status"
[ "$status" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log"
