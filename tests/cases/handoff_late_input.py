#!/usr/bin/env python3
# Copies a timing view with every setup constraint of one input raised by a number of ns.
# Usage: tests/cases/handoff_late_input.py VIEW COPY PORT NS
import re
import sys

source, target, port, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.find(f'pin("{port}")')
if start < 0:
    sys.exit(f"late input: no pin {port} in {source}")
end = text.find("\n    pin(", start + 1)
block = text[start:end]


def raise_values(match):
    values = re.sub(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", lambda number: f"{float(number.group(0)) + extra:.5f}", match.group(2))
    return match.group(1) + values + match.group(3)


changed = 0
for timing in re.findall(r"timing\(\) \{.*?\n      \}", block, re.S):
    if "setup_rising" not in timing:
        continue
    raised = re.sub(r"(values\()(.*?)(\);)", raise_values, timing, flags=re.S)
    block = block.replace(timing, raised)
    changed += 1
if not changed:
    sys.exit(f"late input: no setup arc on {port} in {source}")
open(target, "w").write(text[:start] + block + text[end:])
print(f"late input: setup of {port} raised by {extra} ns in {changed} arcs, {target}")
