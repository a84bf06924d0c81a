#!/usr/bin/env python3
"""Copies a netlist with the scan data inputs of two neighbouring chain flops swapped."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flop = re.compile(r"(sg13g2_sdfrbp\w*)\s+(\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

instances = []
for found in flop.finditer(text):
    pins = dict(pin.findall(found.group(3)))
    instances.append((found, pins))
by_output = {pins.get("Q", "").strip(): (found, pins) for found, pins in instances}

# A flop whose scan input is the output of the flop before it
for found, pins in instances[len(instances) // 2:]:
    previous = by_output.get(pins.get("SCD", "").strip())
    if previous and previous[0] is not found:
        break
else:
    sys.exit("scan swap: no two neighbouring chain flops in %s" % source)

first, first_pins = previous
second, second_pins = found, pins
edits = sorted([(first, first_pins["SCD"], second_pins["SCD"]), (second, second_pins["SCD"], first_pins["SCD"])],
               key=lambda item: item[0].start(), reverse=True)
for match, old, new in edits:
    body = match.group(0).replace(".SCD(%s)" % old, ".SCD(%s)" % new, 1)
    text = text[:match.start()] + body + text[match.end():]
open(target, "w").write(text)
print("scan swap: scan inputs of %s and %s swapped" % (first.group(2), second.group(2)))
