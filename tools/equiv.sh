#!/bin/bash
# Proves the netlist through global placement, scan stitched, equal to the RTL.
# Usage: tools/equiv.sh BLOCK BUILD_DIR [NETLIST]
# EQUIV_WORK names another working folder, EQUIV_FILES other RTL files, EQUIV_BUDGET the seconds
# of the search, and EQUIV_RESETS=off starts the top's registers anywhere.
set -euo pipefail

block=$1
build=$(realpath "$2")
netlist=$(realpath "${3:-$build/3_1_global.v}")
json=designs/$block.json
[ "$block" = lourmarin_vr ] && json=design.json
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=$(realpath -m "${EQUIV_WORK:-$build/equiv}")

files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$json")
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
# The top's partition is compared at its pins, by its slow timing view.
for macro in $(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$json"); do
    if [ "$macro" = compositor ]; then
        libs="$libs $(realpath build/compositor_views/compositor_slow.lib)"
    else
        libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    fi
done
clocks=$(python3 -c 'import json,sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$json")
control_rule=""
[[ "$clocks" == *,* ]] && control_rule="control_rule: off"
# The top's registers start from its resets, without which a faulty candidate may start in a
# state that hides its fault and the proof ends with no answer.
resets=$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(", ".join("%s: %d" % (r["port"], r["active"] != "low") for r in [d["reset"]] + d.get("more_resets", [])))' "$json")
reset_line=""
[ "$block" = lourmarin_vr ] && [ "${EQUIV_RESETS:-on}" = on ] && reset_line="reset: {$resets}
reset_cycles: 4"
files=${EQUIV_FILES:-$files}
parameters=""
[ "$block" = compositor ] && parameters="-G SAMPLES=${SAMPLES:-2}"

# eqcheck refuses inputs in its working folder and paths through links.
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$build/synth/stages" "$work/ref/stages"

# The reference names the bits of arrays as synthesis does.
gatesyn ref --top "$block" $(for lib in $libs; do echo --lib "$lib"; done) $parameters --names slang \
    --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $files \
    > "$work/ref.log" 2>&1

# The scan outputs are wired only in the layout, so they leave the netlist too. At the top the
# partitions' scan inputs are stitched in the layout, and both sides hold them at 0, as sign-off
# does.
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'output\s+(\[\d+:\d+\]\s+)?scan_out\s*;', r'wire \1scan_out;', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', m.group(2)) + ');', text, count=1, flags=re.S)
open(sys.argv[2], 'w').write(text)
PY
partition_scan() {
    python3 - "$1" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
count = 0
def tie(match):
    global count
    count += 1
    return match.group(1) + ".scan_in(2'b00)"
text = re.sub(r'(\bcompositor\s+\S+\s*\((?:(?!\);).)*?)\.scan_in\s*\((?:\{[^}]*\}|[^()]*)\)', tie, text, flags=re.S)
if count != 4:
    sys.exit(f"equivalence: {count} partition scan inputs held in {path}, not 4")
open(path, 'w').write(text)
PY
}

if [ "$block" = lourmarin_vr ]; then
    partition_scan "$work/ref/ref.v"
    partition_scan "$work/net/net.v"
fi

golden_x=free
grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt" && golden_x=dont_care

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
coarse_cells: true
golden_x: $golden_x
clock: [$clocks]
$control_rule
$reset_line
constants: {scan_en: 0}
hints: ['ref/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -5 equiv.log
echo "equivalence: exit $status (0 is equal)"
exit $status
