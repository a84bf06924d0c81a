#!/bin/bash
# Copies the top's RTL with the pixel drain's reset left unconnected (tied inactive), and writes
# the source list with the copy in place of the original.
# Usage: tests/cases/xcheck_open_reset.sh SOURCE_LIST OUT_DIR
set -euo pipefail

list=$1
out=$2
mkdir -p "$out/rtl"

awk '/ u_pixel_drain \(/ { inside = 1 }
     inside && /\.rst_n/ && !done { done = sub(/\(core_rst_n_sync\)/, "(1'"'"'b1)") }
     { print }
     END { if (!done) exit 1 }' rtl/lourmarin_vr.sv > "$out/rtl/lourmarin_vr.sv" \
    || { echo "open reset: no reset on u_pixel_drain in rtl/lourmarin_vr.sv"; exit 1; }
sed "s|^rtl/lourmarin_vr.sv\$|$out/rtl/lourmarin_vr.sv|" "$list" > "$out/design.f"
grep -q "^$out/rtl/lourmarin_vr.sv\$" "$out/design.f"
echo "open reset: u_pixel_drain.rst_n tied high in $out/rtl/lourmarin_vr.sv"
