#!/bin/bash
# Slab fetch stall counts of the RTL over the model's stop patterns.
# Usage: tools/fetch_sim.sh PATTERNS OUT_DIR [PLUSARGS...]
# RTL_DIR names the folder of the RTL, rtl by default.
set -euo pipefail

patterns=$1
out=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=${RTL_DIR:-rtl}

mkdir -p "$out"
[ -s "$patterns" ] || { echo "fetch sim: no pattern file $patterns"; exit 1; }

cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$rtl/cell_clock_gate.sv
$rtl/step_control.sv
$rtl/ray_walker.sv
$rtl/sampler.sv
$rtl/slab_fetch.sv
tests/fetch_model_tb.sv
FILES

timeout "${FETCH_SIM_TIMEOUT:-300}" poppy sim -f "$out/files.f" --top fetch_model_tb -nospecify --threads "${THREADS:-4}" --seed 1 \
    +patterns="$patterns" "$@" > "$out/sim.log" 2>&1 && status=0 || status=$?
grep "^rtl " "$out/sim.log" > "$out/rtl_counts.txt" || true
grep -E "^(ERROR|FETCH BENCH)" "$out/sim.log" | head -20 || true
echo "fetch sim: simulator exit $status"
[ "$status" -eq 0 ] && grep -q "^FETCH BENCH DONE" "$out/sim.log"
